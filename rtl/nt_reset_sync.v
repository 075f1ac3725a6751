// ------------------------------------------------------------------
// nt_reset_sync.v  Two-flop reset synchronizer
// ------------------------------------------------------------------

module nt_reset_sync (
  input  wire clk,
  input  wire reset_in_n,
  output wire reset_out_n
);

  // Both flops stay out of the scan chains, so that shifting never
  // resets the domain they serve.
  reg reset_stage1_n;
  reg reset_stage2_n;

  // Assertion is taken on a clock edge as well as release, so that the
  // outputs and SRAM selects that the synchronized reset gates, and the
  // registers that it clears, change only on timed paths from that edge.
  always @(posedge clk) begin
    reset_stage1_n <= reset_in_n;
    reset_stage2_n <= reset_stage1_n;
  end

  assign reset_out_n = reset_stage2_n;

endmodule
