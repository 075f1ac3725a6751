// ------------------------------------------------------------------
// neuro_tile.v  Neurosynaptic core tile, top level
// ------------------------------------------------------------------

module neuro_tile #(
  parameter SCATTER_QUEUE_DEPTH = 24
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        ring_clk,
  input  wire        ring_rst_n,

  input  wire [31:0] west_data,
  input  wire        west_valid,
  output wire        west_ready,

  output wire [31:0] east_data,
  output wire        east_valid,
  input  wire        east_ready,

  input  wire [7:0]  ring_in_data,
  input  wire        ring_in_valid,
  output wire [7:0]  ring_out_data,
  output wire        ring_out_valid,

  input  wire        scan_en,
  // The chains are stitched in layout, which connects scan_in and scan_out.
  // verilator lint_off UNUSEDSIGNAL
  input  wire [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [7:0]  scan_out
);

  assign scan_out = 8'd0;

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  wire core_reset_n;
  wire ring_reset_n;

  nt_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  nt_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .reset_out_n (ring_reset_n)
  );

  // The mesh outputs are held off by the synchronized core reset, a
  // timed data path, so that they settle before the edge after the reset
  // takes effect. The registers behind them clear later, through their
  // clear pins, which static timing does not follow.
  wire        west_ready_core;
  wire [31:0] east_data_core;
  wire        east_valid_core;

  assign west_ready = west_ready_core & core_reset_n;
  assign east_data  = east_data_core & {32{core_reset_n}};
  assign east_valid = east_valid_core & core_reset_n;

  // ----------------------------------------------------------------
  // Configuration ring and handshake
  // ----------------------------------------------------------------

  wire        config_req;
  wire        command_write;
  wire [3:0]  command_target;
  wire [8:0]  command_addr;
  wire        command_range;
  wire [31:0] command_wdata;
  wire        config_ack;
  wire [1:0]  response_status;
  wire [31:0] response_rdata;
  wire        core_alive;

  nt_ring_stage u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .req             (config_req),
    .command_write   (command_write),
    .command_target  (command_target),
    .command_addr    (command_addr),
    .command_range   (command_range),
    .command_wdata   (command_wdata),
    .ack             (config_ack),
    .response_status (response_status),
    .response_rdata  (response_rdata),
    .core_alive      (core_alive)
  );

  wire        run;
  wire        idle;
  wire        cfg_valid;
  wire        cfg_write;
  wire [3:0]  cfg_target;
  wire [8:0]  cfg_addr;
  wire [31:0] cfg_wdata;
  wire [31:0] cfg_rdata_integrate;
  wire [31:0] cfg_rdata_sweep;

  nt_config_port u_config (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .req                 (config_req),
    .command_write       (command_write),
    .command_target      (command_target),
    .command_addr        (command_addr),
    .command_range       (command_range),
    .command_wdata       (command_wdata),
    .ack                 (config_ack),
    .response_status     (response_status),
    .response_rdata      (response_rdata),
    .core_alive          (core_alive),
    .run                 (run),
    .idle                (idle),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_target          (cfg_target),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_rdata_integrate (cfg_rdata_integrate),
    .cfg_rdata_sweep     (cfg_rdata_sweep)
  );

  // ----------------------------------------------------------------
  // Integrate and sweep
  // ----------------------------------------------------------------

  wire        integrate_enable;
  wire        barrier_pending;
  wire        barrier_take;
  wire        integrate_idle;
  wire        ingress_empty;
  wire        illegal_packet;
  wire [2:0]  step_low;
  wire        sweep_read;
  wire [7:0]  sweep_pair;
  wire [2:0]  sweep_slot;
  wire [15:0] sweep_sum0;
  wire [15:0] sweep_sum1;
  wire        acc_clear;
  wire [8:0]  acc_clear_addr;

  nt_integrate #(
    .SCATTER_QUEUE_DEPTH (SCATTER_QUEUE_DEPTH)
  ) u_integrate (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .west_data           (west_data),
    .west_valid          (west_valid),
    .west_ready          (west_ready_core),
    .run                 (run),
    .integrate_enable    (integrate_enable),
    .barrier_pending     (barrier_pending),
    .barrier_take        (barrier_take),
    .integrate_idle      (integrate_idle),
    .ingress_empty       (ingress_empty),
    .illegal_packet      (illegal_packet),
    .step_low            (step_low),
    .sweep_read          (sweep_read),
    .sweep_pair          (sweep_pair),
    .sweep_slot          (sweep_slot),
    .sweep_sum0          (sweep_sum0),
    .sweep_sum1          (sweep_sum1),
    .acc_clear           (acc_clear),
    .acc_clear_addr      (acc_clear_addr),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_target          (cfg_target),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_rdata_integrate (cfg_rdata_integrate)
  );

  nt_sweep u_sweep (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .east_data           (east_data_core),
    .east_valid          (east_valid_core),
    .east_ready          (east_ready),
    .run                 (run),
    .integrate_enable    (integrate_enable),
    .barrier_pending     (barrier_pending),
    .barrier_take        (barrier_take),
    .integrate_idle      (integrate_idle),
    .ingress_empty       (ingress_empty),
    .illegal_packet      (illegal_packet),
    .step_low            (step_low),
    .sweep_read          (sweep_read),
    .sweep_pair          (sweep_pair),
    .sweep_slot          (sweep_slot),
    .sweep_sum0          (sweep_sum0),
    .sweep_sum1          (sweep_sum1),
    .acc_clear           (acc_clear),
    .acc_clear_addr      (acc_clear_addr),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_target          (cfg_target),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_rdata_sweep     (cfg_rdata_sweep),
    .idle                (idle)
  );

endmodule
