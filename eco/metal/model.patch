--- a/model/me_ref_pkg.sv
+++ b/model/me_ref_pkg.sv
@@ -428,10 +428,10 @@
         if (list[b].token) begin
           upsample(mb_base[n], candidate_block);
           quadrant_sads(n, candidate_block, sad);
-          mv_cost = vector_cost(int'(pred.lambda), 0, 0, pred.mv2_x, pred.mv2_y);
-          offer(best, found, 0, sad[0] + sad[1] + sad[2] + sad[3] + mv_cost, REF_BASE, 0, 0);
+          // the base candidate pays no vector cost, and predictor bits 47:32 are not read
+          offer(best, found, 0, sad[0] + sad[1] + sad[2] + sad[3], REF_BASE, 0, 0);
           for (int q = 0; q < 4; q++)
-            offer(best, found, q + 1, sad[q] + mv_cost, REF_BASE, 0, 0);
+            offer(best, found, q + 1, sad[q], REF_BASE, 0, 0);
           continue;
         end
         px = list[b].window ? pred.mv1_x : pred.mv0_x;
