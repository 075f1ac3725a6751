// ------------------------------------------------------------------
// nt_integrate.v  Integrate path from west port to accumulators
// ------------------------------------------------------------------

module nt_integrate #(
  parameter SCATTER_QUEUE_DEPTH = 24
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // west port
  input  wire [31:0] west_data,
  input  wire        west_valid,
  output wire        west_ready,

  // control
  input  wire        run,
  input  wire        integrate_enable,
  output wire        barrier_pending,
  input  wire        barrier_take,
  output wire        integrate_idle,
  output wire        ingress_empty,
  output wire        illegal_packet,
  input  wire [2:0]  step_low,

  // sweep
  input  wire        sweep_read,
  input  wire [7:0]  sweep_pair,
  input  wire [2:0]  sweep_slot,
  output wire [15:0] sweep_sum0,
  output wire [15:0] sweep_sum1,
  input  wire        acc_clear,
  input  wire [8:0]  acc_clear_addr,

  // configuration bus
  input  wire        cfg_valid,
  input  wire        cfg_write,
  input  wire [3:0]  cfg_target,
  input  wire [8:0]  cfg_addr,
  input  wire [31:0] cfg_wdata,
  output reg  [31:0] cfg_rdata_integrate
);

  // ---- Configuration selects -----------------------------------------------

  wire       config_axon;
  wire       config_synapse0;
  wire       config_synapse1;
  wire [3:0] config_bank;

  assign config_axon     = cfg_valid & (cfg_target == 4'd0);
  assign config_synapse0 = cfg_valid & (cfg_target == 4'd1);
  assign config_synapse1 = cfg_valid & (cfg_target == 4'd2);
  assign config_bank[0]  = cfg_valid & (cfg_target == 4'd3);
  assign config_bank[1]  = cfg_valid & (cfg_target == 4'd4);
  assign config_bank[2]  = cfg_valid & (cfg_target == 4'd5);
  assign config_bank[3]  = cfg_valid & (cfg_target == 4'd6);

  // ---- Ingress ----------------------------------------------------------------

  wire       head_valid;
  wire       head_barrier;
  wire [7:0] head_axon;
  wire       spike_valid;
  wire       spike_take;
  wire       head_take;

  assign barrier_pending = head_valid & head_barrier;
  assign spike_valid     = head_valid & ~head_barrier & integrate_enable;
  assign head_take       = spike_take | (barrier_take & barrier_pending);

  nt_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .west_type      (west_data[31:30]),
    .west_axon      (west_data[7:0]),
    .west_valid     (west_valid),
    .west_ready     (west_ready),
    .run            (run),
    .head_valid     (head_valid),
    .head_barrier   (head_barrier),
    .head_axon      (head_axon),
    .head_take      (head_take),
    .illegal_packet (illegal_packet),
    .empty          (ingress_empty)
  );

  // ---- Axon lookup ------------------------------------------------------------

  wire        axon_read_enable;
  wire [7:0]  axon_read_address;
  wire [31:0] axon_port1_rdata;
  wire [31:0] axon_port0_rdata;
  wire        descriptor_valid;
  wire [31:0] descriptor;
  wire        descriptor_take;
  wire        lookup_busy;

  nt_axon_lookup u_lookup (
    .clk              (clk),
    .rst_n            (rst_n),
    .spike_valid      (spike_valid),
    .spike_axon       (head_axon),
    .spike_take       (spike_take),
    .read_enable      (axon_read_enable),
    .read_address     (axon_read_address),
    .read_word        (axon_port1_rdata),
    .descriptor_valid (descriptor_valid),
    .descriptor       (descriptor),
    .descriptor_take  (descriptor_take),
    .busy             (lookup_busy)
  );

  nt_sram_256x32 axon_map_ram (
    .clk          (clk),
    .rst_n        (rst_n),
    .port0_enable (config_axon),
    .port0_write  (cfg_write),
    .port0_mask   (4'b1111),
    .port0_addr   (cfg_addr[7:0]),
    .port0_wdata  (cfg_wdata),
    .port0_rdata  (axon_port0_rdata),
    .port1_enable (axon_read_enable),
    .port1_addr   (axon_read_address),
    .port1_rdata  (axon_port1_rdata)
  );

  // ---- Synapse fetch ------------------------------------------------------------

  wire        synapse_read_enable;
  wire [8:0]  synapse_read_address;
  wire [63:0] synapse_port1_rdata;
  wire [31:0] synapse0_port0_rdata;
  wire [31:0] synapse1_port0_rdata;
  wire        word_valid;
  wire [63:0] word;
  wire        word_dense;
  wire [2:0]  word_exponent;
  wire [7:0]  word_mask;
  wire [8:0]  word_base;
  wire        word_phase;
  wire        word_advance;
  wire        fetch_busy;

  nt_synapse_fetch u_fetch (
    .clk              (clk),
    .rst_n            (rst_n),
    .descriptor_valid (descriptor_valid),
    .descriptor       (descriptor),
    .descriptor_take  (descriptor_take),
    .read_enable      (synapse_read_enable),
    .read_address     (synapse_read_address),
    .read_word        (synapse_port1_rdata),
    .word_valid       (word_valid),
    .word             (word),
    .word_dense       (word_dense),
    .word_exponent    (word_exponent),
    .word_mask        (word_mask),
    .word_base        (word_base),
    .word_phase       (word_phase),
    .word_advance     (word_advance),
    .busy             (fetch_busy)
  );

  nt_sram_512x32 synapse_ram0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .port0_enable (config_synapse0),
    .port0_write  (cfg_write),
    .port0_mask   (4'b1111),
    .port0_addr   (cfg_addr),
    .port0_wdata  (cfg_wdata),
    .port0_rdata  (synapse0_port0_rdata),
    .port1_enable (synapse_read_enable),
    .port1_addr   (synapse_read_address),
    .port1_rdata  (synapse_port1_rdata[31:0])
  );

  nt_sram_512x32 synapse_ram1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .port0_enable (config_synapse1),
    .port0_write  (cfg_write),
    .port0_mask   (4'b1111),
    .port0_addr   (cfg_addr),
    .port0_wdata  (cfg_wdata),
    .port0_rdata  (synapse1_port0_rdata),
    .port1_enable (synapse_read_enable),
    .port1_addr   (synapse_read_address),
    .port1_rdata  (synapse_port1_rdata[63:32])
  );

  // ---- Unpack lanes -------------------------------------------------------------

  wire [15:0]  lane_requests;
  wire [15:0]  word_requests;
  wire [15:0]  lane_grants;
  wire [103:0] lane_entries;

  genvar lane;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      nt_unpack_lane #(
        .LANE (lane)
      ) u_lane (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .step_low      (step_low),
        .word_valid    (word_valid),
        .sparse_entry  (word[16 * lane +: 16]),
        .dense_low     (word[8 * lane +: 8]),
        .dense_high    (word[8 * lane + 32 +: 8]),
        .mask_low      (word_mask[lane]),
        .mask_high     (word_mask[lane + 4]),
        .word_dense    (word_dense),
        .word_exponent (word_exponent),
        .word_base     (word_base),
        .word_phase    (word_phase),
        .advance       (word_advance),
        .grant         (lane_grants[4 * lane +: 4]),
        .word_request  (word_requests[4 * lane +: 4]),
        .request       (lane_requests[4 * lane +: 4]),
        .entry         (lane_entries[26 * lane +: 26])
      );
    end
  endgenerate

  // ---- Scatter ------------------------------------------------------------------

  wire [3:0]   update_valid;
  wire [103:0] update_entries;
  wire         scatter_idle;

  nt_scatter #(
    .DEPTH (SCATTER_QUEUE_DEPTH)
  ) u_scatter (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .lane_requests (lane_requests),
    .word_requests (word_requests),
    .lane_entries  (lane_entries),
    .lane_grants   (lane_grants),
    .word_advance  (word_advance),
    .head_valid    (update_valid),
    .head_entries  (update_entries),
    .idle          (scatter_idle)
  );

  // ---- Accumulator banks ----------------------------------------------------------
  // Pair k reads banks 2*k[0] and 2*k[0]+1, so even and odd pairs alternate
  // between the bank pairs.

  wire [3:0]   bank_sweep_read;
  wire [8:0]   sweep_address;
  wire [63:0]  bank_sweep_sum;
  wire [127:0] bank_config_word;
  wire [3:0]   bank_busy;

  assign sweep_address      = {sweep_pair[7:1], sweep_slot[2:1]};
  assign bank_sweep_read[0] = sweep_read & ~sweep_pair[0];
  assign bank_sweep_read[1] = sweep_read & ~sweep_pair[0];
  assign bank_sweep_read[2] = sweep_read & sweep_pair[0];
  assign bank_sweep_read[3] = sweep_read & sweep_pair[0];

  // bank 0
  wire        bank0_port0_enable;
  wire        bank0_port0_write;
  wire [3:0]  bank0_port0_mask;
  wire [8:0]  bank0_port0_addr;
  wire [31:0] bank0_port0_wdata;
  wire [31:0] bank0_port0_rdata;
  wire        bank0_port1_enable;
  wire [8:0]  bank0_port1_addr;
  wire [31:0] bank0_port1_rdata;

  nt_accum_bank u_bank0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .update_valid   (update_valid[0]),
    .update_address (update_entries[25:17]),
    .update_half    (update_entries[16]),
    .update_weight  (update_entries[15:0]),
    .sweep_read     (bank_sweep_read[0]),
    .sweep_address  (sweep_address),
    .sweep_half     (sweep_slot[0]),
    .sweep_sum      (bank_sweep_sum[15:0]),
    .clear          (acc_clear),
    .clear_address  (acc_clear_addr),
    .config_select  (config_bank[0]),
    .config_write   (cfg_write),
    .config_address (cfg_addr),
    .config_data    (cfg_wdata),
    .config_word    (bank_config_word[31:0]),
    .busy           (bank_busy[0]),
    .port0_enable   (bank0_port0_enable),
    .port0_write    (bank0_port0_write),
    .port0_mask     (bank0_port0_mask),
    .port0_addr     (bank0_port0_addr),
    .port0_wdata    (bank0_port0_wdata),
    .port0_rdata    (bank0_port0_rdata),
    .port1_enable   (bank0_port1_enable),
    .port1_addr     (bank0_port1_addr),
    .port1_rdata    (bank0_port1_rdata)
  );

  nt_sram_512x32 accum_ram0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .port0_enable (bank0_port0_enable),
    .port0_write  (bank0_port0_write),
    .port0_mask   (bank0_port0_mask),
    .port0_addr   (bank0_port0_addr),
    .port0_wdata  (bank0_port0_wdata),
    .port0_rdata  (bank0_port0_rdata),
    .port1_enable (bank0_port1_enable),
    .port1_addr   (bank0_port1_addr),
    .port1_rdata  (bank0_port1_rdata)
  );

  // bank 1
  wire        bank1_port0_enable;
  wire        bank1_port0_write;
  wire [3:0]  bank1_port0_mask;
  wire [8:0]  bank1_port0_addr;
  wire [31:0] bank1_port0_wdata;
  wire [31:0] bank1_port0_rdata;
  wire        bank1_port1_enable;
  wire [8:0]  bank1_port1_addr;
  wire [31:0] bank1_port1_rdata;

  nt_accum_bank u_bank1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .update_valid   (update_valid[1]),
    .update_address (update_entries[51:43]),
    .update_half    (update_entries[42]),
    .update_weight  (update_entries[41:26]),
    .sweep_read     (bank_sweep_read[1]),
    .sweep_address  (sweep_address),
    .sweep_half     (sweep_slot[0]),
    .sweep_sum      (bank_sweep_sum[31:16]),
    .clear          (acc_clear),
    .clear_address  (acc_clear_addr),
    .config_select  (config_bank[1]),
    .config_write   (cfg_write),
    .config_address (cfg_addr),
    .config_data    (cfg_wdata),
    .config_word    (bank_config_word[63:32]),
    .busy           (bank_busy[1]),
    .port0_enable   (bank1_port0_enable),
    .port0_write    (bank1_port0_write),
    .port0_mask     (bank1_port0_mask),
    .port0_addr     (bank1_port0_addr),
    .port0_wdata    (bank1_port0_wdata),
    .port0_rdata    (bank1_port0_rdata),
    .port1_enable   (bank1_port1_enable),
    .port1_addr     (bank1_port1_addr),
    .port1_rdata    (bank1_port1_rdata)
  );

  nt_sram_512x32 accum_ram1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .port0_enable (bank1_port0_enable),
    .port0_write  (bank1_port0_write),
    .port0_mask   (bank1_port0_mask),
    .port0_addr   (bank1_port0_addr),
    .port0_wdata  (bank1_port0_wdata),
    .port0_rdata  (bank1_port0_rdata),
    .port1_enable (bank1_port1_enable),
    .port1_addr   (bank1_port1_addr),
    .port1_rdata  (bank1_port1_rdata)
  );

  // bank 2
  wire        bank2_port0_enable;
  wire        bank2_port0_write;
  wire [3:0]  bank2_port0_mask;
  wire [8:0]  bank2_port0_addr;
  wire [31:0] bank2_port0_wdata;
  wire [31:0] bank2_port0_rdata;
  wire        bank2_port1_enable;
  wire [8:0]  bank2_port1_addr;
  wire [31:0] bank2_port1_rdata;

  nt_accum_bank u_bank2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .update_valid   (update_valid[2]),
    .update_address (update_entries[77:69]),
    .update_half    (update_entries[68]),
    .update_weight  (update_entries[67:52]),
    .sweep_read     (bank_sweep_read[2]),
    .sweep_address  (sweep_address),
    .sweep_half     (sweep_slot[0]),
    .sweep_sum      (bank_sweep_sum[47:32]),
    .clear          (acc_clear),
    .clear_address  (acc_clear_addr),
    .config_select  (config_bank[2]),
    .config_write   (cfg_write),
    .config_address (cfg_addr),
    .config_data    (cfg_wdata),
    .config_word    (bank_config_word[95:64]),
    .busy           (bank_busy[2]),
    .port0_enable   (bank2_port0_enable),
    .port0_write    (bank2_port0_write),
    .port0_mask     (bank2_port0_mask),
    .port0_addr     (bank2_port0_addr),
    .port0_wdata    (bank2_port0_wdata),
    .port0_rdata    (bank2_port0_rdata),
    .port1_enable   (bank2_port1_enable),
    .port1_addr     (bank2_port1_addr),
    .port1_rdata    (bank2_port1_rdata)
  );

  nt_sram_512x32 accum_ram2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .port0_enable (bank2_port0_enable),
    .port0_write  (bank2_port0_write),
    .port0_mask   (bank2_port0_mask),
    .port0_addr   (bank2_port0_addr),
    .port0_wdata  (bank2_port0_wdata),
    .port0_rdata  (bank2_port0_rdata),
    .port1_enable (bank2_port1_enable),
    .port1_addr   (bank2_port1_addr),
    .port1_rdata  (bank2_port1_rdata)
  );

  // bank 3
  wire        bank3_port0_enable;
  wire        bank3_port0_write;
  wire [3:0]  bank3_port0_mask;
  wire [8:0]  bank3_port0_addr;
  wire [31:0] bank3_port0_wdata;
  wire [31:0] bank3_port0_rdata;
  wire        bank3_port1_enable;
  wire [8:0]  bank3_port1_addr;
  wire [31:0] bank3_port1_rdata;

  nt_accum_bank u_bank3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .update_valid   (update_valid[3]),
    .update_address (update_entries[103:95]),
    .update_half    (update_entries[94]),
    .update_weight  (update_entries[93:78]),
    .sweep_read     (bank_sweep_read[3]),
    .sweep_address  (sweep_address),
    .sweep_half     (sweep_slot[0]),
    .sweep_sum      (bank_sweep_sum[63:48]),
    .clear          (acc_clear),
    .clear_address  (acc_clear_addr),
    .config_select  (config_bank[3]),
    .config_write   (cfg_write),
    .config_address (cfg_addr),
    .config_data    (cfg_wdata),
    .config_word    (bank_config_word[127:96]),
    .busy           (bank_busy[3]),
    .port0_enable   (bank3_port0_enable),
    .port0_write    (bank3_port0_write),
    .port0_mask     (bank3_port0_mask),
    .port0_addr     (bank3_port0_addr),
    .port0_wdata    (bank3_port0_wdata),
    .port0_rdata    (bank3_port0_rdata),
    .port1_enable   (bank3_port1_enable),
    .port1_addr     (bank3_port1_addr),
    .port1_rdata    (bank3_port1_rdata)
  );

  nt_sram_512x32 accum_ram3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .port0_enable (bank3_port0_enable),
    .port0_write  (bank3_port0_write),
    .port0_mask   (bank3_port0_mask),
    .port0_addr   (bank3_port0_addr),
    .port0_wdata  (bank3_port0_wdata),
    .port0_rdata  (bank3_port0_rdata),
    .port1_enable (bank3_port1_enable),
    .port1_addr   (bank3_port1_addr),
    .port1_rdata  (bank3_port1_rdata)
  );

  // ---- Sweep sums ------------------------------------------------------------------
  // Each bank drives zero unless it was read by the sweep, so the bank pair
  // is chosen by an OR after the capture flops.

  assign sweep_sum0 = bank_sweep_sum[15:0] | bank_sweep_sum[47:32];
  assign sweep_sum1 = bank_sweep_sum[31:16] | bank_sweep_sum[63:48];

  // ---- Idle ----------------------------------------------------------------------

  assign integrate_idle = ~lookup_busy & ~fetch_busy & ~|lane_requests & scatter_idle & ~|bank_busy;

  // ---- Configuration read data ------------------------------------------------------
  // Port 0 data is captured at the edge after the access, next to each macro,
  // and reaches cfg_rdata_integrate one edge later.

  reg  [31:0] axon_config_word;
  reg  [31:0] synapse0_config_word;
  reg  [31:0] synapse1_config_word;
  reg         config_read_latched;
  reg         config_read_captured;
  reg  [2:0]  config_target_latched;
  reg  [2:0]  config_target_captured;
  reg  [31:0] config_read_word;

  always @(posedge clk) begin
    axon_config_word     <= axon_port0_rdata;
    synapse0_config_word <= synapse0_port0_rdata;
    synapse1_config_word <= synapse1_port0_rdata;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_read_latched  <= 1'b0;
      config_read_captured <= 1'b0;
    end else begin
      config_read_latched  <= cfg_valid & ~cfg_write & (cfg_target <= 4'd6);
      config_read_captured <= config_read_latched;
    end
  end

  always @(posedge clk) begin
    config_target_latched  <= cfg_target[2:0];
    config_target_captured <= config_target_latched;
  end

  always @* begin
    case (config_target_captured)
      3'd0:    config_read_word = axon_config_word;
      3'd1:    config_read_word = synapse0_config_word;
      3'd2:    config_read_word = synapse1_config_word;
      3'd3:    config_read_word = bank_config_word[31:0];
      3'd4:    config_read_word = bank_config_word[63:32];
      3'd5:    config_read_word = bank_config_word[95:64];
      default: config_read_word = bank_config_word[127:96];
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata_integrate <= 32'd0;
    end else if (config_read_captured) begin
      cfg_rdata_integrate <= config_read_word;
    end
  end

endmodule
