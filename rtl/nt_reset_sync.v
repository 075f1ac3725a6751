// ------------------------------------------------------------------
// nt_reset_sync.v  Two-flop reset synchronizer
// ------------------------------------------------------------------

module nt_reset_sync #(
  parameter SYNC_ASSERT = 0
) (
  input  wire clk,
  input  wire reset_in_n,
  output wire reset_out_n
);

  // Both flops stay out of the scan chains, so that shifting never
  // resets the domain they serve.
  reg reset_stage1_n;
  reg reset_stage2_n;

  generate
    if (SYNC_ASSERT) begin : g_sync_assert
      // Assertion is taken on a clock edge too, so that the SRAM selects
      // and the mesh outputs, which the synchronized reset gates, change
      // on timed paths from that edge.
      always @(posedge clk) begin
        reset_stage1_n <= reset_in_n;
        reset_stage2_n <= reset_stage1_n;
      end
    end else begin : g_async_assert
      always @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
          reset_stage1_n <= 1'b0;
          reset_stage2_n <= 1'b0;
        end else begin
          reset_stage1_n <= 1'b1;
          reset_stage2_n <= reset_stage1_n;
        end
      end
    end
  endgenerate

  assign reset_out_n = reset_stage2_n;

endmodule
