// ------------------------------------------------------------------
// neuro_tile_tb.sv  Self-checking testbench of the core tile
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module neuro_tile_tb;

`include "nt_tb_constants.svh"

  // ------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic [31:0] west_data = 32'h0;
  logic        west_valid = 1'b0;
  wire         west_ready;
  wire  [31:0] east_data;
  wire         east_valid;
  logic        east_ready = 1'b0;
  logic [7:0]  ring_in_data = 8'h0;
  logic        ring_in_valid = 1'b0;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h0;
  wire  [7:0]  scan_out;

  neuro_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .west_data      (west_data),
    .west_valid     (west_valid),
    .west_ready     (west_ready),
    .east_data      (east_data),
    .east_valid     (east_valid),
    .east_ready     (east_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------

  bit clocks_ready = 0;
  bit bench_failed = 0;

  function automatic void fail(input string reason);
    if (bench_failed)
      return;
    bench_failed = 1'b1;
    $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime);
    $error("%s", reason);
    $finish;
  endfunction

`include "nt_tb_mesh.svh"
`include "nt_tb_ring.svh"
`include "nt_tb_script.svh"
`include "nt_tb_runs.svh"

  initial begin : watchdog
    wait (clocks_ready);
    #(WATCHDOG_NS);
    fail($sformatf("watchdog after %0.0f ns", WATCHDOG_NS));
  end

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  initial begin : main
    string test_name;
    string case_name;
    int    seed;

    test_name = "";
    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test given");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = CORE_PERIOD_NS;
    case_name = test_name == "random" ? $sformatf("random_%0d", seed) : test_name;
    if (test_name == "ring" || test_name == "ring_reset" || test_name == "core_reset")
      ring_period = RING_PERIOD_NS;
    // the power run keeps the ring at its own period
    if ($value$plusargs("ring_period_ns=%f", ring_period))
      ;
    $display("run %s, core clock %0.3f ns, ring clock %0.1f ns", case_name, core_period,
             ring_period);
    script_load({"tests/cases/", case_name, ".hex"});

    // both resets, asserted after time zero so that they have an edge
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clocks_ready = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(core_period * 0.4);
    rst_n = 1'b1;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #(ring_period * 0.4);
    ring_rst_n = 1'b1;
    repeat (RING_RELEASE_EDGES + RESET_SETTLE_CYCLES) @(posedge ring_clk);
    repeat (RESET_SETTLE_CYCLES) @(posedge clk);
    mesh_checks = 1'b1;
    ring_checks = 1'b1;

    case (test_name)
      "ring":       run_ring();
      "ring_reset": run_ring_reset();
      "core_reset": run_core_reset();
      "errors":     run_errors();
      "east_stall": run_east_stall();
      default:      play();
    endcase
    if (!script_done)
      fail("script did not reach its end");

    // nothing left over
    wait_mesh_sync();
    wait_core_cycles(20);
    ring_expect_quiet("at the end of the run");
    if (east_hold)
      fail("east packet left at the end of the run");

    // figures
    if (test_name == "workload") begin
      if (updates_per_cycle < 0.0 || sweep_cycles_max < 0)
        fail("workload figures were not measured");
      $display("FIGURE updates_per_cycle %0.3f", updates_per_cycle);
      $display("FIGURE sweep_cycles %0d", sweep_cycles_max);
      if (updates_per_cycle < UPDATES_PER_CYCLE_MIN)
        fail($sformatf("%0.3f updates per cycle, limit %0.1f", updates_per_cycle,
                       UPDATES_PER_CYCLE_MIN));
    end
    $display("%0d west packets, %0d east packets, %0d ring commands, %0d timed sweeps (longest %0d cycles), %0d edges",
             west_count, east_count, ring_commands, timed_sweeps, sweep_cycles_max, edge_count);
    if (!bench_failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
