// ------------------------------------------------------------------
// nt_sync2.v  Two-flop level synchronizer
// ------------------------------------------------------------------

module nt_sync2 #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] data_in,
  output wire [WIDTH-1:0] data_out
);

  // The stages have no reset and keep sampling while their domain is in
  // reset. The first value seen after release is then the true level of
  // the other side, which the handshake needs to tell a stale request or
  // acknowledge from a new one.
  reg [WIDTH-1:0] stage1;
  reg [WIDTH-1:0] stage2;

  always @(posedge clk) begin
    stage1 <= data_in;
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
