// ------------------------------------------------------------------
// reset_x_tb.sv  Known outputs from reset on, four-state
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_x_tb;

  // ------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------

  localparam real CORE_PERIOD  = 13.157;
  localparam real RING_PERIOD  = 50.0;
  localparam int  CORE_RESET   = 12;
  localparam int  RING_RESET   = 4;
  localparam int  CORE_CYCLES  = 600;

  // ------------------------------------------------------------------
  // Tile
  // ------------------------------------------------------------------

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  wire         west_ready;
  wire  [31:0] east_data;
  wire         east_valid;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  wire  [7:0]  scan_out;

  neuro_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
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
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Both resets are asserted at time 0 and released on falling edges
  initial begin
    rst_n = 1'b0;
    repeat (CORE_RESET) @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    ring_rst_n = 1'b0;
    repeat (RING_RESET) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // ------------------------------------------------------------------
  // Output checks
  // ------------------------------------------------------------------

  // Samples start at the first falling edge after a rising edge, not at
  // time 0 where the clocks leave X.
  bit core_running = 1'b0;
  bit ring_running = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;
  int errors       = 0;
  int unknown_count [string];

  always @(posedge clk)
    core_running <= 1'b1;

  always @(posedge ring_clk)
    ring_running <= 1'b1;

  function automatic void unknown(string clock_name, int cycle, string port, logic [31:0] value);
    errors++;
    if (!unknown_count.exists(port)) begin
      unknown_count[port] = 0;
      $display("%s cycle %0d: %s is %h, first time", clock_name, cycle, port, value);
    end
    unknown_count[port]++;
  endfunction

  always @(negedge clk) begin
    if (core_running) begin
      core_samples++;
      if ($isunknown(west_ready))
        unknown("clk", core_samples, "west_ready", west_ready);
      if ($isunknown(east_valid))
        unknown("clk", core_samples, "east_valid", east_valid);
      else if (!east_valid && $isunknown(east_data))
        unknown("clk", core_samples, "east_data with east_valid low", east_data);
      if ($isunknown(scan_out))
        unknown("clk", core_samples, "scan_out", scan_out);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_running) begin
      ring_samples++;
      if ($isunknown(ring_out_valid))
        unknown("ring_clk", ring_samples, "ring_out_valid", ring_out_valid);
      else if (!ring_out_valid && $isunknown(ring_out_data))
        unknown("ring_clk", ring_samples, "ring_out_data with ring_out_valid low", ring_out_data);
    end
  end

  // ------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------

  initial begin
    repeat (CORE_CYCLES) @(posedge clk);
    if (errors == 0) begin
      $display("reset x: outputs known in %0d core and %0d ring cycles", core_samples, ring_samples);
    end else begin
      foreach (unknown_count[port])
        $display("%s unknown in %0d samples", port, unknown_count[port]);
      $error("reset x: %0d unknown output samples", errors);
    end
    $finish;
  end

endmodule
