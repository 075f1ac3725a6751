// ------------------------------------------------------------------
// nt_sram_256x32.v  256x32 dual-port SRAM macro wrapper
// ------------------------------------------------------------------

module nt_sram_256x32 (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        port0_enable,
  input  wire        port0_write,
  input  wire [3:0]  port0_mask,
  input  wire [7:0]  port0_addr,
  input  wire [31:0] port0_wdata,
  output wire [31:0] port0_rdata,

  input  wire        port1_enable,
  input  wire [7:0]  port1_addr,
  output wire [31:0] port1_rdata
);

  // The selects are held off by the synchronized core reset, a timed
  // data path. The last access that a macro takes before a core reset
  // is the one on the edge at which the reset leaves its synchronizer.
  wire select0_n = !(port0_enable && rst_n);
  wire select1_n = !(port1_enable && rst_n);

  // Port clocks
`ifdef NT_SRAM_CLOCK_GATING
  // Each port's clock runs only at edges where the port is selected.
  // An unselected port keeps its last read data, which no logic reads.
  wire port0_clk;
  wire port1_clk;

  nt_clock_gate u_clock_gate0 (
    .clk         (clk),
    .enable      (!select0_n),
    .test_enable (1'b0),
    .gated_clk   (port0_clk)
  );

  nt_clock_gate u_clock_gate1 (
    .clk         (clk),
    .enable      (!select1_n),
    .test_enable (1'b0),
    .gated_clk   (port1_clk)
  );
`else
  wire port0_clk = clk;
  wire port1_clk = clk;
`endif

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (select0_n),
    .web0   (!port0_write),
    .wmask0 (port0_mask),
    .addr0  (port0_addr),
    .din0   (port0_wdata),
    .dout0  (port0_rdata),
    .clk1   (port1_clk),
    .csb1   (select1_n),
    .addr1  (port1_addr),
    .dout1  (port1_rdata)
  );

  // Write and read of one word
  // The macro gives undefined read data when port 0 writes the word that
  // port 1 reads on the same edge, so the callers must keep them apart.
  // The enables are unknown only after power-up, before the core reset
  // has taken effect, and the four-state reset check covers them.
  always @(posedge clk) begin
    same_word_access: assert ($isunknown({port0_enable, port0_write, port1_enable})
                              || !(port0_enable && port0_write && port1_enable && port0_addr == port1_addr));
  end

`ifdef NT_SRAM_CLOCK_GATING
  // Gated port clocks
  // A port clock that rises at an edge where its port is not selected
  // costs power that the bench cannot see, so it is an error here.
  always @(posedge port0_clk) begin
    port0_clock_selected: assert ($isunknown({port0_enable, rst_n}) || !select0_n);
  end

  always @(posedge port1_clk) begin
    port1_clock_selected: assert ($isunknown({port1_enable, rst_n}) || !select1_n);
  end
`endif

endmodule
