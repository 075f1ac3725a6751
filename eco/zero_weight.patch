# ------------------------------------------------------------------
# zero_weight.patch  Synapse entries of weight zero make no request
# ------------------------------------------------------------------

--- a/rtl/nt_unpack_lane.v
+++ b/rtl/nt_unpack_lane.v
@@ -39,6 +39,7 @@
   wire [2:0]  delay;
   wire [2:0]  slot;
   wire        entry_valid;
+  wire        weight_zero;
   wire [15:0] scaled_weight;
 
   assign dense_entry       = word_phase ? dense_high : dense_low;
@@ -47,7 +48,8 @@
   assign weight            = word_dense ? dense_entry[7:3] : {sparse_entry[6], sparse_entry[6:3]};
   assign delay             = word_dense ? dense_entry[2:0] : sparse_entry[2:0];
   assign entry_valid       = word_valid & (word_phase ? mask_high : mask_low);
-  assign word_request      = {4{entry_valid}} & (4'b0001 << compartment[1:0]);
+  assign weight_zero       = ~|weight;
+  assign word_request      = {4{entry_valid & ~weight_zero}} & (4'b0001 << compartment[1:0]);
 
   // slot (step + 1 + delay) mod 8
   assign slot = step_low + 3'd1 + delay;
