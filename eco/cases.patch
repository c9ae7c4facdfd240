diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -63,7 +63,7 @@
       "+case=workload",
       "+case=stalls",
       "+case=label_overflow",
-      "+case=merge_patterns",
+      "+case=merge_patterns +then=mask_seed",
       "+case=merge_overflow",
       "+case=early_frame",
       "+case=commit_sof",
diff --git a/model/make_cases.py b/model/make_cases.py
index ce4c679..a8f468a 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -834,6 +834,62 @@ def case_merge_overflow():
     return bench
 
 
+def mask_seed_rows():
+    # frame 0 seeds the mask of frame 1
+    seeded = blank_rows()
+    for block_x, block_y in ((0, 0), (7, 0), (0, 3), (7, 3)):
+        fill(seeded, 16 * block_x, 16 * block_y, 16 * block_x + 16, 16 * block_y + 16, "S")
+    fill(seeded, 18, 18, 30, 30, "S")
+    fill(seeded, 50, 18, 62, 30, "S")
+    fill(seeded, 66, 34, 78, 46, "S")
+
+    # frame 1 stays below the high threshold
+    low = blank_rows()
+    fill(low, 0, 0, 3, 3)
+    fill(low, 127, 0, 128, 16)
+    fill(low, 0, 48, 1, 64)
+    fill(low, 112, 48, 128, 64)
+    fill(low, 18, 18, 30, 30)
+    fill(low, 82, 18, 94, 30)
+
+    # first pair of a masked block and last pair before one, which a mask
+    # bit one step late or early would seed the other way
+    fill(low, 48, 16, 50, 32)
+    fill(low, 14, 16, 16, 32)
+
+    # the right arm is the region's second label and its only part inside a
+    # masked block, so its seed reaches the root in the flatten phase
+    fill(low, 52, 34, 58, 62)
+    fill(low, 66, 34, 72, 62)
+    fill(low, 52, 58, 72, 62)
+    return seeded, low, blank_rows()
+
+
+def case_mask_seed():
+    bench = Bench("mask_seed", 13)
+    program(bench, mask_noise_writes(), min_region=16)
+    bench.master.add_wait(frames_done(3))
+    status_reads(bench, "after frames")
+    streams_wait(bench, commit_pending)
+    for rows in mask_seed_rows():
+        bench.add_frame(mask_frame(rows))
+
+    def checks():
+        first, second, third = bench.sim.core.frames_done
+        require(bench, first.ghost_blocks == [0, 7, 9, 11, 20, 24, 31],
+                "frame 0 seeds blocks 0, 7, 9, 11, 20, 24 and 31 above the high threshold, the corners among them")
+        require(bench, second.moving_pixels == 0 and not second.overflow_kind,
+                "frame 1 has no pixel above the high threshold, so only its masked pixels can seed")
+        require(bench, second.ghost_blocks == [7, 9, 11, 19, 20, 24, 27, 28, 31],
+                "frame 1 ghost blocks %s: 7 (lane 1 only), 9, 11 (first pair only), 24 (lane 0 only) and 31 "
+                "(whole corner block) stay, 19, 27 and 28 join through the arm in block 20, and 0 (below "
+                "MIN_REGION), 8 (pair before masked block 9) and 13 (outside the mask) stay clear"
+                % second.ghost_blocks)
+        require(bench, third.masked_pixels == 9 * 256, "frame 2 is masked in the nine blocks of frame 1")
+    bench.checks = checks
+    return bench
+
+
 def case_early_frame():
     bench = Bench("early_frame", 6)
     program(bench, natural_noise_writes(), min_region=48)
@@ -1497,6 +1553,7 @@ CASES = {
     "both_reset": case_both_reset,
     "framing": case_framing,
     "reset_sweep": case_reset_sweep,
+    "mask_seed": case_mask_seed,
 }
 
 
