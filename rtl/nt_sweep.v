// ------------------------------------------------------------------
// nt_sweep.v  Sweep unit with control, update pipelines and egress
// ------------------------------------------------------------------

module nt_sweep (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  output wire [31:0] east_data,
  output wire        east_valid,
  input  wire        east_ready,

  output wire        run,
  output wire        integrate_enable,
  input  wire        barrier_pending,
  output wire        barrier_take,
  input  wire        integrate_idle,
  input  wire        ingress_empty,
  input  wire        illegal_packet,

  output wire [2:0]  step_low,
  output wire        sweep_read,
  output wire [7:0]  sweep_pair,
  output wire [2:0]  sweep_slot,
  input  wire [15:0] sweep_sum0,
  input  wire [15:0] sweep_sum1,
  output wire        acc_clear,
  output wire [8:0]  acc_clear_addr,

  input  wire        cfg_valid,
  input  wire        cfg_write,
  input  wire [3:0]  cfg_target,
  input  wire [8:0]  cfg_addr,
  input  wire [31:0] cfg_wdata,
  output reg  [31:0] cfg_rdata_sweep,
  output wire        idle
);

  localparam [3:0] TARGET_STATE0  = 4'd7;
  localparam [3:0] TARGET_STATE1  = 4'd8;
  localparam [3:0] TARGET_PROFILE = 4'd9;
  localparam [3:0] TARGET_CONTROL = 4'd10;

  // ----------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------

  wire [31:0] register_word;
  wire [15:0] step;
  wire [7:0]  tile_id;
  wire [7:0]  stage_valid;
  wire [7:0]  write_pair;
  wire        sweep_last;
  wire        barrier_busy;

  nt_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_target       (cfg_target),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata[15:0]),
    .register_word    (register_word),
    .run              (run),
    .integrate_enable (integrate_enable),
    .barrier_pending  (barrier_pending),
    .barrier_take     (barrier_take),
    .integrate_idle   (integrate_idle),
    .ingress_empty    (ingress_empty),
    .illegal_packet   (illegal_packet),
    .idle             (idle),
    .step             (step),
    .tile_id          (tile_id),
    .sweep_read       (sweep_read),
    .sweep_pair       (sweep_pair),
    .sweep_slot       (sweep_slot),
    .stage_valid      (stage_valid),
    .write_pair       (write_pair),
    .sweep_last       (sweep_last),
    .barrier_busy     (barrier_busy),
    .acc_clear        (acc_clear),
    .acc_clear_addr   (acc_clear_addr)
  );

  assign step_low = step[2:0];

  // ----------------------------------------------------------------
  // State SRAM port 0: write-back, clear and configuration
  // ----------------------------------------------------------------

  // The hardware clear writes the 256 state words in the first half of
  // its 512 accumulator cycles.
  wire        state_write  = stage_valid[7];
  wire        state_clear  = acc_clear && !acc_clear_addr[8];
  wire        state_access = cfg_valid && !cfg_addr[8];
  wire        cfg_state0   = state_access && cfg_target == TARGET_STATE0;
  wire        cfg_state1   = state_access && cfg_target == TARGET_STATE1;
  wire        pipe_active  = stage_valid[6:0] != 7'd0;

  wire [31:0] write_data0;
  wire [31:0] write_data1;
  wire [31:0] state_word0;
  wire [31:0] state_word1;
  wire [31:0] port0_rdata0;
  wire [31:0] port0_rdata1;

  wire [7:0]  port0_addr   = state_write ? write_pair
                           : state_clear ? acc_clear_addr[7:0]
                           : cfg_addr[7:0];
  wire [31:0] port0_wdata0 = state_write ? write_data0
                           : state_clear ? 32'd0
                           : cfg_wdata;
  wire [31:0] port0_wdata1 = state_write ? write_data1
                           : state_clear ? 32'd0
                           : cfg_wdata;

  nt_sram_256x32 state_ram0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .port0_enable (state_write || state_clear || cfg_state0),
    .port0_write  (state_write || state_clear || (cfg_state0 && cfg_write)),
    .port0_mask   (4'hF),
    .port0_addr   (port0_addr),
    .port0_wdata  (port0_wdata0),
    .port0_rdata  (port0_rdata0),
    .port1_enable (sweep_read),
    .port1_addr   (sweep_pair),
    .port1_rdata  (state_word0)
  );

  nt_sram_256x32 state_ram1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .port0_enable (state_write || state_clear || cfg_state1),
    .port0_write  (state_write || state_clear || (cfg_state1 && cfg_write)),
    .port0_mask   (4'hF),
    .port0_addr   (port0_addr),
    .port0_wdata  (port0_wdata1),
    .port0_rdata  (port0_rdata1),
    .port1_enable (sweep_read),
    .port1_addr   (sweep_pair),
    .port1_rdata  (state_word1)
  );

  // ----------------------------------------------------------------
  // Profile table
  // ----------------------------------------------------------------

  wire [3:0]  profile_index0;
  wire [3:0]  profile_index1;
  wire [11:0] current_decay0;
  wire [11:0] current_decay1;
  wire [11:0] voltage_decay0;
  wire [11:0] voltage_decay1;
  wire [13:0] bias0;
  wire [13:0] bias1;
  wire [13:0] threshold0;
  wire [13:0] threshold1;
  wire [31:0] profile_word;

  nt_profile_table u_profile_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_target     (cfg_target),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata[27:0]),
    .cfg_read_word  (profile_word),
    .pipe_read      (stage_valid[1]),
    .read_index0    (profile_index0),
    .current_decay0 (current_decay0),
    .voltage_decay0 (voltage_decay0),
    .bias0          (bias0),
    .threshold0     (threshold0),
    .read_index1    (profile_index1),
    .current_decay1 (current_decay1),
    .voltage_decay1 (voltage_decay1),
    .bias1          (bias1),
    .threshold1     (threshold1)
  );

  // ----------------------------------------------------------------
  // Update pipelines (even and odd compartments)
  // ----------------------------------------------------------------

  wire spike0;
  wire spike1;

  nt_update_pipe u_pipe0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .active        (pipe_active),
    .state_word    (state_word0),
    .input_sum     (sweep_sum0),
    .profile_index (profile_index0),
    .current_decay (current_decay0),
    .voltage_decay (voltage_decay0),
    .bias          (bias0),
    .threshold     (threshold0),
    .write_data    (write_data0),
    .spike         (spike0)
  );

  nt_update_pipe u_pipe1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .active        (pipe_active),
    .state_word    (state_word1),
    .input_sum     (sweep_sum1),
    .profile_index (profile_index1),
    .current_decay (current_decay1),
    .voltage_decay (voltage_decay1),
    .bias          (bias1),
    .threshold     (threshold1),
    .write_data    (write_data1),
    .spike         (spike1)
  );

  // ----------------------------------------------------------------
  // Egress
  // ----------------------------------------------------------------

  nt_egress u_egress (
    .clk          (clk),
    .rst_n        (rst_n),
    .tile_id      (tile_id),
    .step         (step),
    .pair_valid   (stage_valid[7]),
    .pair         (write_pair),
    .spike_mask   ({spike1, spike0}),
    .sweep_last   (sweep_last),
    .barrier_busy (barrier_busy),
    .east_data    (east_data),
    .east_valid   (east_valid),
    .east_ready   (east_ready)
  );

  // ----------------------------------------------------------------
  // Configuration read data
  // ----------------------------------------------------------------

  // SRAM reads are captured from port 0 at the edge after the address
  // edge and reach cfg_rdata_sweep one edge later, three edges after
  // cfg_valid. Profile and register reads load it at once.
  wire cfg_read         = cfg_valid && !cfg_write;
  wire profile_read     = cfg_read && cfg_target == TARGET_PROFILE;
  wire register_read    = cfg_read && cfg_target == TARGET_CONTROL;

  reg  [1:0]  state_read_issued;
  reg  [1:0]  state_read_captured;
  reg  [31:0] state_capture0;
  reg  [31:0] state_capture1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_read_issued   <= 2'b00;
      state_read_captured <= 2'b00;
    end else begin
      state_read_issued   <= {cfg_state1 && !cfg_write, cfg_state0 && !cfg_write};
      state_read_captured <= state_read_issued;
    end
  end

  always @(posedge clk) begin
    if (state_read_issued[0]) begin
      state_capture0 <= port0_rdata0;
    end

    if (state_read_issued[1]) begin
      state_capture1 <= port0_rdata1;
    end
  end

  always @(posedge clk) begin
    if (profile_read) begin
      cfg_rdata_sweep <= profile_word;
    end else if (register_read) begin
      cfg_rdata_sweep <= register_word;
    end else if (state_read_captured[0]) begin
      cfg_rdata_sweep <= state_capture0;
    end else if (state_read_captured[1]) begin
      cfg_rdata_sweep <= state_capture1;
    end
  end

endmodule
