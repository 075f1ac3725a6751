// ------------------------------------------------------------------
// nt_reset_sync.v  Reset synchronizer, asynchronous assertion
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

  always @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      reset_stage1_n <= 1'b0;
      reset_stage2_n <= 1'b0;
    end else begin
      reset_stage1_n <= 1'b1;
      reset_stage2_n <= reset_stage1_n;
    end
  end

  assign reset_out_n = reset_stage2_n;

endmodule
