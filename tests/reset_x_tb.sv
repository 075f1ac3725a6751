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

  // A second core reset of the shortest length allowed, while the ring
  // domain runs on
  localparam int  RESET_AGAIN  = 300;
  localparam int  SHORT_RESET  = 3;
  localparam int  LEAST_RESET  = 3;

  localparam int  SRAM_COUNT   = 9;
  localparam string SRAM_PATHS [SRAM_COUNT] = '{
    "u_integrate.axon_map_ram.u_macro",
    "u_integrate.synapse_ram0.u_macro",
    "u_integrate.synapse_ram1.u_macro",
    "u_integrate.accum_ram0.u_macro",
    "u_integrate.accum_ram1.u_macro",
    "u_integrate.accum_ram2.u_macro",
    "u_integrate.accum_ram3.u_macro",
    "u_sweep.state_ram0.u_macro",
    "u_sweep.state_ram1.u_macro"
  };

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

  // Both resets are asserted at time 0 and released on falling edges.
  // The core reset is asserted again later for the shortest time.
  initial begin
    rst_n = 1'b0;
    repeat (CORE_RESET) @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_AGAIN - CORE_RESET) @(negedge clk);
    rst_n = 1'b0;
    repeat (SHORT_RESET) @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    ring_rst_n = 1'b0;
    repeat (RING_RESET) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // ------------------------------------------------------------------
  // Core reset window
  // ------------------------------------------------------------------

  // Rising clk edges since rst_n fell. The core is held in reset from
  // the second of them, and is sampled on each falling edge after an
  // edge at which rst_n was still low.
  int reset_edges     = 0;
  int short_resets    = 0;
  bit core_reset_held = 1'b0;

  always @(posedge clk) begin
    reset_edges     <= (rst_n === 1'b0) ? reset_edges + 1 : 0;
    core_reset_held <= rst_n === 1'b0 && reset_edges >= 1;
  end

  always @(posedge rst_n) begin
    if (reset_edges < LEAST_RESET) begin
      short_resets++;
      $display("rst_n low for %0d rising clk edges, fewer than %0d", reset_edges, LEAST_RESET);
    end
  end

  // ------------------------------------------------------------------
  // Output checks
  // ------------------------------------------------------------------

  // Samples start at the first falling edge after a rising edge, not at
  // time 0 where the clocks leave X. Each domain enters reset only at the
  // second rising edge of its clock, so its ports are sampled from then on.
  bit core_started = 1'b0;
  bit core_running = 1'b0;
  bit ring_started = 1'b0;
  bit ring_running = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;
  int errors       = 0;
  int unknown_count [string];

  always @(posedge clk) begin
    core_started <= 1'b1;
    core_running <= core_started;
  end

  always @(posedge ring_clk) begin
    ring_started <= 1'b1;
    ring_running <= ring_started;
  end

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
  // SRAM controls in reset
  // ------------------------------------------------------------------

  // The RTL names a macro by three scopes and the netlist by one escaped
  // name, so no single hierarchical reference reaches both. A probe is
  // bound into every instance of the two macros instead, and reports
  // with its path, which is compared with the list above.
  bind sky130_sram_1kbyte_1rw1r_32x256_8 reset_x_sram_probe reset_probe (
    .csb0 (csb0), .csb1 (csb1));
  bind sky130_sram_2kbyte_1rw1r_32x512_8 reset_x_sram_probe reset_probe (
    .csb0 (csb0), .csb1 (csb1));

  int sram_samples [string];
  int sram_faults  [string];
  int reset_samples = 0;

  // Probe path without the testbench, the probe and any escapes
  function automatic string macro_path(string probe);
    string path = "";
    for (int i = 0; i < probe.len(); i++)
      if (probe[i] != "\\" && probe[i] != " ")
        path = {path, probe[i]};
    if (path.len() > 0 && path.substr(0, 14) == "reset_x_tb.dut.")
      path = path.substr(15, path.len() - 1);
    for (int i = path.len() - 1; i >= 0; i--)
      if (path[i] == ".")
        return path.substr(0, i - 1);
    return path;
  endfunction

  function automatic void sram_fault(string name, logic value);
    errors++;
    if (!sram_faults.exists(name)) begin
      sram_faults[name] = 0;
      $display("clk cycle %0d: %s is %b, first time", core_samples, name, value);
    end
    sram_faults[name]++;
  endfunction

  function automatic void sram_probe(string probe);
    sram_samples[macro_path(probe)] = 0;
  endfunction

  // web0 is not checked. The macro ignores it while csb0 is high, and on
  // the three configuration-only macros it follows a command register
  // that has no reset.
  function automatic void sram_sample(string probe, logic csb0, logic csb1);
    string path = macro_path(probe);
    sram_samples[path]++;
    if (csb0 !== 1'b1)
      sram_fault({path, " csb0 not high in reset"}, csb0);
    if (csb1 !== 1'b1)
      sram_fault({path, " csb1 not high in reset"}, csb1);
  endfunction

  always @(negedge clk)
    if (core_reset_held)
      reset_samples++;

  // ------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------

  initial begin
    repeat (CORE_CYCLES) @(posedge clk);

    // Every listed macro, and no other, sampled in every reset cycle
    foreach (SRAM_PATHS[i]) begin
      if (!sram_samples.exists(SRAM_PATHS[i])) begin
        errors++;
        $display("%s: no such SRAM instance", SRAM_PATHS[i]);
      end else if (sram_samples[SRAM_PATHS[i]] != reset_samples) begin
        errors++;
        $display("%s: sampled in %0d of %0d reset cycles", SRAM_PATHS[i], sram_samples[SRAM_PATHS[i]], reset_samples);
      end
    end
    foreach (sram_samples[path]) begin
      if (!(path inside {SRAM_PATHS})) begin
        errors++;
        $display("%s: SRAM instance not in the list", path);
      end
    end
    if (reset_samples < 2) begin
      errors++;
      $display("only %0d clk cycles in reset", reset_samples);
    end
    errors += short_resets;

    if (errors == 0) begin
      $display("reset x: outputs known in %0d core and %0d ring cycles, SRAM controls inactive on %0d SRAMs in %0d reset cycles",
               core_samples, ring_samples, SRAM_COUNT, reset_samples);
    end else begin
      foreach (unknown_count[port])
        $display("%s unknown in %0d samples", port, unknown_count[port]);
      foreach (sram_faults[name])
        $display("%s in %0d samples", name, sram_faults[name]);
      $error("reset x: %0d faults", errors);
    end
    $finish;
  end

endmodule

// ------------------------------------------------------------------
// SRAM probe, bound into each macro instance
// ------------------------------------------------------------------

module reset_x_sram_probe (
  input wire csb0,
  input wire csb1
);

  initial
    reset_x_tb.sram_probe($sformatf("%m"));

  // Sampled on the tile's clock, since a gated port clock stops while
  // its port is not selected, as in reset
  always @(negedge reset_x_tb.clk)
    if (reset_x_tb.core_reset_held)
      reset_x_tb.sram_sample($sformatf("%m"), csb0, csb1);

endmodule
