// ------------------------------------------------------------------
// scan_shift_tb.sv  Shift test through every scan chain
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  // ------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------

  localparam int  CHAINS         = 8;
  localparam int  CORE_CHAINS    = 7;
  localparam int  CAPTURE_CYCLES = 8192;
  localparam real CLOCK_PERIOD   = 40.0;
  localparam real RING_OFFSET    = 10.0;

  // Stream into every scan input: zeros, one walking one, zeros, then
  // 0011 repeated until the end of the run
  localparam int  WALKING_ONE    = 16;
  localparam int  PATTERN_START  = 48;
  localparam int  MARGIN         = 128;

  // Flops that the reset synchronizers clear see an unknown reset on
  // the first edges, so the stream is judged from this cycle on.
  localparam int  FIRST_JUDGED   = 4;

  function automatic logic stream(int cycle);
    if (cycle == WALKING_ONE)
      return 1'b1;
    if (cycle >= PATTERN_START)
      return ((cycle - PATTERN_START) % 4) >= 2;
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // Tile
  // ------------------------------------------------------------------

  logic        clk;
  logic        ring_clk;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  wire         west_ready;
  wire  [31:0] east_data;
  wire         east_valid;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;

  neuro_tile dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .west_data      (32'd0),
    .west_valid     (1'b0),
    .west_ready     (west_ready),
    .east_data      (east_data),
    .east_valid     (east_valid),
    .east_ready     (1'b0),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(CLOCK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET);
    forever #(CLOCK_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // ------------------------------------------------------------------
  // Shift and capture
  // ------------------------------------------------------------------

  int   core_edges = 0;
  int   ring_edges = 0;
  logic observed [CHAINS][CAPTURE_CYCLES];

  initial scan_in = '0;

  always @(posedge clk)
    core_edges <= core_edges + 1;

  always @(posedge ring_clk)
    ring_edges <= ring_edges + 1;

  // Sample before driving, half a cycle after the edge
  always @(negedge clk) begin
    if (core_edges > 0 && core_edges < CAPTURE_CYCLES) begin
      for (int chain = 0; chain < CORE_CHAINS; chain++) begin
        observed[chain][core_edges] = scan_out[chain];
        scan_in[chain] = stream(core_edges);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges > 0 && ring_edges < CAPTURE_CYCLES) begin
      for (int chain = CORE_CHAINS; chain < CHAINS; chain++) begin
        observed[chain][ring_edges] = scan_out[chain];
        scan_in[chain] = stream(ring_edges);
      end
    end
  end

  // ------------------------------------------------------------------
  // Check
  // ------------------------------------------------------------------

  int expected_length [CHAINS];
  int inverted        [CHAINS];
  int cycles;
  int failed_chains;
  int length_arg;
  int inverted_arg;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length_arg) ||
          !$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), inverted_arg)) begin
        $error("no expected length or inversion for chain %0d", chain);
        $finish;
      end
      expected_length[chain] = length_arg;
      inverted[chain]        = inverted_arg;
      cycles = (expected_length[chain] > cycles) ? expected_length[chain] : cycles;
    end
    cycles = cycles + PATTERN_START + MARGIN;
    if (cycles >= CAPTURE_CYCLES) begin
      $error("chains of %0d flops exceed the capture of %0d cycles", cycles, CAPTURE_CYCLES);
      $finish;
    end

    wait (core_edges > cycles && ring_edges > cycles);
    @(negedge clk);
    @(negedge ring_clk);

    failed_chains = 0;
    $display("%5s %9s %9s %11s %8s  %s", "chain", "expected", "measured", "mismatches", "unknown", "result");
    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain);

    if (failed_chains == 0)
      $display("scan shift: all %0d chains passed", CHAINS);
    else
      $error("scan shift: %0d of %0d chains failed", failed_chains, CHAINS);
    $finish;
  end

  // The lag of the walking one gives the length. From there on every
  // bit must equal the stream, and no bit may be unknown.
  task automatic check_chain(int chain);
    int   arrival    = -1;
    int   measured   = -1;
    int   mismatches = 0;
    int   unknown    = 0;
    int   first_bad  = -1;
    logic value;
    logic want;

    for (int cycle = 1; cycle <= cycles && arrival < 0; cycle++) begin
      value = observed[chain][cycle] ^ inverted[chain][0];
      if (value === 1'b1)
        arrival = cycle;
    end

    if (arrival >= WALKING_ONE) begin
      measured = arrival - WALKING_ONE;
      for (int cycle = measured + FIRST_JUDGED; cycle <= cycles; cycle++) begin
        value = observed[chain][cycle] ^ inverted[chain][0];
        want  = stream(cycle - measured);
        if (value !== want) begin
          mismatches++;
          if ($isunknown(value))
            unknown++;
          if (first_bad < 0)
            first_bad = cycle;
        end
      end
    end

    if (measured == expected_length[chain] && mismatches == 0) begin
      $display("%5d %9d %9d %11d %8d  passed", chain, expected_length[chain], measured, mismatches, unknown);
    end else begin
      failed_chains++;
      if (arrival < 0)
        $display("%5d %9d %9s %11s %8s  FAILED, the walking one never arrived", chain,
                 expected_length[chain], "-", "-", "-");
      else if (measured < 0)
        $display("%5d %9d %9s %11s %8s  FAILED, a one arrived at cycle %0d, before the walking one", chain,
                 expected_length[chain], "-", "-", "-", arrival);
      else
        $display("%5d %9d %9d %11d %8d  FAILED, first wrong bit at cycle %0d", chain,
                 expected_length[chain], measured, mismatches, unknown, first_bad);
    end
  endtask

endmodule
