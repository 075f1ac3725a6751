// ------------------------------------------------------------------
// nt_control.v  Control registers, time step and sweep sequencing
// ------------------------------------------------------------------

module nt_control (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        cfg_valid,
  input  wire        cfg_write,
  input  wire [3:0]  cfg_target,
  input  wire [8:0]  cfg_addr,
  input  wire [15:0] cfg_wdata,
  output reg  [31:0] register_word,

  output wire        run,
  output wire        integrate_enable,
  input  wire        barrier_pending,
  output reg         barrier_take,
  input  wire        integrate_idle,
  input  wire        ingress_empty,
  input  wire        illegal_packet,
  output wire        idle,

  output reg  [15:0] step,
  output reg  [7:0]  tile_id,

  output reg         sweep_read,
  output reg  [7:0]  sweep_pair,
  output reg  [2:0]  sweep_slot,
  output reg  [7:0]  stage_valid,
  output reg  [7:0]  write_pair,
  output wire        sweep_last,
  input  wire        barrier_busy,

  output reg         acc_clear,
  output reg  [8:0]  acc_clear_addr
);

  localparam [3:0] TARGET_CONTROL    = 4'd10;
  localparam [2:0] ADDRESS_CONTROL   = 3'd0;
  localparam [2:0] ADDRESS_TILE_ID   = 3'd1;
  localparam [2:0] ADDRESS_TIME_STEP = 3'd2;
  localparam [2:0] ADDRESS_ERRORS    = 3'd3;
  localparam [2:0] ADDRESS_STATUS    = 3'd4;

  // ----------------------------------------------------------------
  // Register writes
  // ----------------------------------------------------------------

  wire       register_access = cfg_valid && cfg_target == TARGET_CONTROL && cfg_addr[8:3] == 6'd0;
  wire       register_write  = register_access && cfg_write;
  wire [2:0] register_index  = cfg_addr[2:0];

  reg        run_enable;
  reg        clear_request;
  reg  [7:0] errors;

  wire write_control   = register_write && register_index == ADDRESS_CONTROL;
  wire write_tile_id   = register_write && register_index == ADDRESS_TILE_ID;
  // The configuration port refuses a step write while the tile runs, so
  // every write that reaches here is answered OK and takes effect.
  wire write_time_step = register_write && register_index == ADDRESS_TIME_STEP;
  wire write_errors    = register_write && register_index == ADDRESS_ERRORS;

  // A write with run and clear both set only sets run.
  wire request_clear   = write_control && cfg_wdata[1] && !cfg_wdata[0];

  // ----------------------------------------------------------------
  // Phase state
  // ----------------------------------------------------------------

  reg  draining;
  reg  sweeping;

  assign run              = run_enable && !clear_request;
  assign integrate_enable = run && !draining && !sweeping && !acc_clear;
  assign idle             = ingress_empty && integrate_idle && !sweeping && !clear_request;
  assign sweep_last       = stage_valid[7] && write_pair == 8'hFF;

  wire start_sweep = run && barrier_pending && integrate_idle && !barrier_busy && !sweeping;
  wire start_clear = clear_request && !acc_clear && !sweeping && integrate_idle;
  wire clear_last  = acc_clear && acc_clear_addr == 9'h1FF;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_enable    <= 1'b0;
      clear_request <= 1'b0;
      tile_id       <= 8'd0;
      errors        <= 8'd0;
    end else begin
      if (write_control) begin
        run_enable <= cfg_wdata[0];
      end

      if (clear_last) begin
        clear_request <= 1'b0;
      end else if (request_clear) begin
        clear_request <= 1'b1;
      end

      if (write_tile_id) begin
        tile_id <= cfg_wdata[7:0];
      end

      if (write_errors) begin
        errors <= 8'd0;
      end else if (illegal_packet && errors != 8'hFF) begin
        errors <= errors + 8'd1;
      end
    end
  end

  // The barrier is taken one edge before the first read is issued, which
  // places pair 0's address edge four edges after the west handshake.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining     <= 1'b0;
      sweeping     <= 1'b0;
      barrier_take <= 1'b0;
      sweep_slot   <= 3'd0;
      step         <= 16'd0;
    end else begin
      draining     <= barrier_pending && !sweeping && !start_sweep;
      barrier_take <= start_sweep;

      if (start_sweep) begin
        sweeping   <= 1'b1;
        sweep_slot <= step[2:0] + 3'd1;
      end else if (sweep_last) begin
        sweeping   <= 1'b0;
      end

      if (write_time_step) begin
        step <= cfg_wdata;
      end else if (sweep_last) begin
        step <= step + 16'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Sweep issue and stage valids
  // ----------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_read  <= 1'b0;
      sweep_pair  <= 8'd0;
      stage_valid <= 8'd0;
      write_pair  <= 8'd0;
    end else begin
      if (barrier_take) begin
        sweep_read <= 1'b1;
      end else if (sweep_read && sweep_pair == 8'hFF) begin
        sweep_read <= 1'b0;
      end

      if (sweep_read) begin
        sweep_pair <= sweep_pair + 8'd1;
      end

      stage_valid <= {stage_valid[6:0], sweep_read};

      if (stage_valid[7]) begin
        write_pair <= write_pair + 8'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Hardware clear
  // ----------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_clear      <= 1'b0;
      acc_clear_addr <= 9'd0;
    end else begin
      if (start_clear) begin
        acc_clear <= 1'b1;
      end else if (clear_last) begin
        acc_clear <= 1'b0;
      end

      if (acc_clear) begin
        acc_clear_addr <= acc_clear_addr + 9'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Register read
  // ----------------------------------------------------------------

  wire [2:0] status = {clear_request, sweeping, idle};

  always @(*) begin
    case (register_index)
      ADDRESS_CONTROL:   register_word = {30'd0, clear_request, run_enable};
      ADDRESS_TILE_ID:   register_word = {24'd0, tile_id};
      ADDRESS_TIME_STEP: register_word = {16'd0, step};
      ADDRESS_ERRORS:    register_word = {24'd0, errors};
      ADDRESS_STATUS:    register_word = {29'd0, status};
      default:           register_word = 32'd0;
    endcase
  end

endmodule
