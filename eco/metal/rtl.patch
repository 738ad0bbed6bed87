--- a/rtl/cost_track.sv
+++ b/rtl/cost_track.sv
@@ -169,9 +169,10 @@
   assign head_predictor = predictor[head_q.mb_slot];
 
   always_comb begin
+    // the base token's predicted vector is zero, so its cost is its SAD alone
     if (head_q.token) begin
-      predicted_x = 10'(signed'(head_predictor.mv2_x));
-      predicted_y = 10'(signed'(head_predictor.mv2_y));
+      predicted_x = '0;
+      predicted_y = '0;
     end else if (head_q.window) begin
       predicted_x = 10'(signed'(head_predictor.mv1_x));
       predicted_y = 10'(signed'(head_predictor.mv1_y));
