--- a/tb/me_top_tb.sv
+++ b/tb/me_top_tb.sv
@@ -162,6 +162,7 @@
   bit junk_fields;
   bit hold_results_for_writes;
   bit hold_results;
+  bit count_base_vector;
 
   // core side state
   int cycle;
@@ -191,6 +192,11 @@
   bit offer_open;
   logic [191:0] offer_data;
 
+  // shape decisions that release 1.1's base vector cost would give to a window candidate
+  int base_vector_whole;
+  int base_vector_quadrants;
+  int base_vector_mbs;
+
   // ring side state
   int ring_tick;
   bit ring_lock;
@@ -969,6 +975,74 @@
     end
   end
 
+  // Release 1.1 charged the base candidate a vector cost against predictor bits 47:32. A shape would have gone to a
+  // window candidate when the base candidate wins it now and the best window candidate costs no more than the base
+  // candidate's SAD plus that vector cost, since a window wins an equal cost.
+  function automatic void count_base_vector_changes(int number, logic [191:0] expected);
+    int n;
+    int origin_x;
+    int vector;
+    int base_vector;
+    int shape_cost;
+    int sad [4];
+    int base_sad [SHAPES];
+    int window_best [SHAPES];
+    bit changed;
+    logic [7:0] px;
+    logic [7:0] py;
+    logic [34:0] field;
+    predictor_t pred;
+    batch_desc_t list [$];
+    pixel_t block [BLOCK_SIZE][BLOCK_SIZE];
+
+    n = number % MB_RECORDS;
+    pred = model.mb_predictor[n];
+    origin_x = model.mb_odd[n] ? ORIGIN_X_ODD : ORIGIN_X_EVEN;
+    base_sad = '{default: -1};
+    window_best = '{default: -1};
+    model.batches(number, list);
+    foreach (list[b]) begin
+      if (list[b].token) begin
+        model.upsample(model.mb_base[n], block);
+        model.quadrant_sads(n, block, sad);
+        base_sad[0] = sad[0] + sad[1] + sad[2] + sad[3];
+        for (int q = 0; q < 4; q++)
+          base_sad[q + 1] = sad[q];
+        continue;
+      end
+      px = list[b].window ? pred.mv1_x : pred.mv0_x;
+      py = list[b].window ? pred.mv1_y : pred.mv0_y;
+      for (int x = int'(list[b].first_x); x <= int'(list[b].last_x); x++) begin
+        for (int r = 0; r < BLOCK_SIZE; r++)
+          for (int c = 0; c < BLOCK_SIZE; c++)
+            block[r][c] = model.mb_window[n][list[b].window][int'(list[b].pos_y) + r][x + c];
+        model.quadrant_sads(n, block, sad);
+        vector = model.vector_cost(int'(pred.lambda), x - origin_x, int'(list[b].pos_y) - ORIGIN_Y, px, py);
+        for (int k = 0; k < SHAPES; k++) begin
+          shape_cost = (k == 0 ? sad[0] + sad[1] + sad[2] + sad[3] : sad[k - 1]) + vector;
+          if (window_best[k] < 0 || shape_cost < window_best[k])
+            window_best[k] = shape_cost;
+        end
+      end
+    end
+
+    base_vector = model.vector_cost(int'(pred.lambda), 0, 0, pred.mv2_x, pred.mv2_y);
+    changed = 0;
+    for (int k = 0; k < SHAPES; k++) begin
+      field = expected[16 + 35 * k +: 35];
+      if (field[34:33] == REF_BASE && base_sad[k] >= 0 && window_best[k] >= 0 &&
+          window_best[k] <= base_sad[k] + base_vector) begin
+        if (k == 0)
+          base_vector_whole++;
+        else
+          base_vector_quadrants++;
+        changed = 1;
+      end
+    end
+    if (changed)
+      base_vector_mbs++;
+  endfunction
+
   // result sink
 
   task automatic check_result();
@@ -987,6 +1061,8 @@
       print_result("expected", expected);
       fail("result mismatch");
     end
+    if (count_base_vector)
+      count_base_vector_changes(number, expected);
     result_candidates.push_back(model.valid_candidates(number));
     result_cycles.push_back(cycle);
     result_times.push_back($realtime);
@@ -1773,6 +1849,63 @@
       fail("no write met a macroblock in flight");
   endtask
 
+  task automatic test_base_vector();
+    scene_t scene;
+    mb_plan row [$];
+    logic [2:0] entries [LAYER_ENTRIES];
+    int kinds [3];
+    logic [95:0] predictor;
+    int distance;
+    kinds = '{SCENE_FLAT, SCENE_TEXTURE, SCENE_TEXTURE};
+    entries = '{3'h3, 3'h3, 3'h3, 3'h7, 3'h7, 3'h7, 3'h7, 3'h7, 3'h7};
+    count_base_vector = 1;
+    for (int r = 0; r < 3; r++) begin
+      scene = new_scene(kinds[r]);
+      plan_row(row, r, 0, 6, scene);
+      // three batches a row in each window, over the scene motion of either column parity
+      if (r == 0) begin
+        add_write(row[0], ADDR_SEARCH_RANGE, encode_range(40, 71, 15, 17));
+        add_layers(row[0], entries);
+      end
+      foreach (row[i]) begin
+        row[i].spatial = 1 + i % 2;
+        row[i].temporal = random_range(0, 2);
+        row[i].noise = 2;
+        predictor = make_predictor(scene, 8, 96);
+        distance = random_range(4, 120);
+        predictor[39:32] = 8'(random_percent(50) ? distance : -distance);
+        predictor[47:40] = 8'(random_percent(50) ? random_range(1, 100) : -random_range(1, 100));
+        if (kinds[r] == SCENE_FLAT) begin
+          // Every candidate has the same SAD, so the vector costs decide. Each window position lies 21 or more
+          // from its predicted vector, and every third base vector is shorter than that.
+          predictor[7:0] = 8'(random_range(40, 60));
+          predictor[15:8] = 8'(random_range(5, 10));
+          predictor[23:16] = 8'(random_range(40, 60));
+          predictor[31:24] = 8'(random_range(5, 10));
+          predictor[39:32] = 8'(i % 3 == 2 ? random_range(1, 3) : -random_range(30, 120));
+          predictor[47:40] = 8'(i % 3 == 2 ? -random_range(1, 3) : random_range(10, 100));
+        end
+        row[i].predictor = predictor;
+        row[i].current_source = CURRENT_BASE;
+        if (kinds[r] == SCENE_FLAT)
+          row[i].current_source = CURRENT_SCENE;
+        // window matches, which win under either cost rule
+        if (r == 2 && i % 2 == 1) begin
+          row[i].current_source = CURRENT_WINDOW;
+          row[i].match_window = random_range(0, 1);
+          row[i].match_x = 4 * random_range(10, 17);
+          row[i].match_y = random_range(15, 17);
+        end
+      end
+      submit_row(row);
+    end
+    wait_results(18);
+    $display("base_vector: %0d of 18 macroblocks change winner, in %0d 16x16 and %0d 8x8 shape decisions",
+             base_vector_mbs, base_vector_whole, base_vector_quadrants);
+    if (base_vector_whole == 0 || base_vector_quadrants == 0)
+      fail("no 16x16 or no 8x8 winner that the base vector cost would change");
+  endtask
+
   // main sequence
 
   initial begin : main
@@ -1821,6 +1954,10 @@
     junk_fields = 0;
     hold_results_for_writes = 0;
     hold_results = 0;
+    count_base_vector = 0;
+    base_vector_whole = 0;
+    base_vector_quadrants = 0;
+    base_vector_mbs = 0;
     reset_held_off = 0;
 
     if (!$value$plusargs("test=%s", test_name))
@@ -1860,6 +1997,7 @@
       "ties": test_ties();
       "early_pred": test_early_pred();
       "cfg_write": test_cfg_write();
+      "base_vector": test_base_vector();
       default: fail({"unknown test ", test_name});
     endcase
     repeat (10)
