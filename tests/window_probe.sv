// ------------------------------------------------------------------
// window_probe.sv  Spike window and SRAM port selects of a run
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module nt_window_probe;

  localparam int PORTS = 18;

  localparam logic [1:0] TYPE_SPIKE   = 2'b00;
  localparam logic [1:0] TYPE_BARRIER = 2'b01;

  // ------------------------------------------------------------------
  // Port selects
  // ------------------------------------------------------------------

  // Macro instance and port of each bit of selected, from bit 0 up
  string macro_name [PORTS] = '{
    "axon_map_ram", "axon_map_ram", "synapse_ram0", "synapse_ram0", "synapse_ram1", "synapse_ram1",
    "accum_ram0", "accum_ram0", "accum_ram1", "accum_ram1", "accum_ram2", "accum_ram2",
    "accum_ram3", "accum_ram3", "state_ram0", "state_ram0", "state_ram1", "state_ram1"};

  wire [PORTS-1:0] selected = ~{
    neuro_tile_tb.dut.u_sweep.state_ram1.select1_n,
    neuro_tile_tb.dut.u_sweep.state_ram1.select0_n,
    neuro_tile_tb.dut.u_sweep.state_ram0.select1_n,
    neuro_tile_tb.dut.u_sweep.state_ram0.select0_n,
    neuro_tile_tb.dut.u_integrate.accum_ram3.select1_n,
    neuro_tile_tb.dut.u_integrate.accum_ram3.select0_n,
    neuro_tile_tb.dut.u_integrate.accum_ram2.select1_n,
    neuro_tile_tb.dut.u_integrate.accum_ram2.select0_n,
    neuro_tile_tb.dut.u_integrate.accum_ram1.select1_n,
    neuro_tile_tb.dut.u_integrate.accum_ram1.select0_n,
    neuro_tile_tb.dut.u_integrate.accum_ram0.select1_n,
    neuro_tile_tb.dut.u_integrate.accum_ram0.select0_n,
    neuro_tile_tb.dut.u_integrate.synapse_ram1.select1_n,
    neuro_tile_tb.dut.u_integrate.synapse_ram1.select0_n,
    neuro_tile_tb.dut.u_integrate.synapse_ram0.select1_n,
    neuro_tile_tb.dut.u_integrate.synapse_ram0.select0_n,
    neuro_tile_tb.dut.u_integrate.axon_map_ram.select1_n,
    neuro_tile_tb.dut.u_integrate.axon_map_ram.select0_n};

  wire        west_take = neuro_tile_tb.west_valid && neuro_tile_tb.west_ready;
  wire [1:0]  west_type = neuro_tile_tb.west_data[31:30];
  wire        east_take = neuro_tile_tb.east_valid && neuro_tile_tb.east_ready;
  wire [1:0]  east_type = neuro_tile_tb.east_data[31:30];

  // ------------------------------------------------------------------
  // Counts at each clk edge
  // ------------------------------------------------------------------

  // Window counts are taken as differences of the run counts, because
  // the last barrier is known only at the end of the run.
  longint edges_run = 0;
  longint edges_start = 0;
  longint edges_end = 0;
  longint selected_run [PORTS];
  longint selected_start [PORTS];
  longint selected_end [PORTS];
  bit     spike_seen = 0;
  bit     barrier_seen = 0;
  realtime start_time = 0;
  realtime end_time = 0;

  // A select that is unknown, as before the core reset, counts as off
  always @(posedge neuro_tile_tb.clk) begin
    if (!spike_seen && west_take === 1'b1 && west_type === TYPE_SPIKE) begin
      spike_seen = 1'b1;
      start_time = $realtime;
      edges_start = edges_run;
      selected_start = selected_run;
    end

    edges_run++;
    foreach (selected_run[i])
      if (selected[i] === 1'b1)
        selected_run[i]++;

    if (spike_seen && east_take === 1'b1 && east_type === TYPE_BARRIER) begin
      barrier_seen = 1'b1;
      end_time = $realtime;
      edges_end = edges_run;
      selected_end = selected_run;
    end
  end

  // ------------------------------------------------------------------
  // Report
  // ------------------------------------------------------------------

  final begin
    if (!spike_seen)
      $display("WINDOW missing no spike packet taken on the west port");
    else if (!barrier_seen)
      $display("WINDOW missing no barrier sent on the east port after the first spike");
    else begin
      $display("WINDOW start_ns %0.3f", start_time);
      $display("WINDOW end_ns %0.3f", end_time);
      $display("WINDOW run_ns %0.3f", $realtime);
      $display("WINDOW edges_window %0d", edges_end - edges_start);
      $display("WINDOW edges_run %0d", edges_run);
      for (int i = 0; i < PORTS; i++)
        $display("WINDOW port %s %0d %0d %0d", macro_name[i], i % 2, selected_end[i] - selected_start[i],
                 selected_run[i]);
    end
  end

endmodule
