diff --git a/model/gen_cases.py b/model/gen_cases.py
index cf86637..54ec660 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -349,7 +349,19 @@ def case_narrow():
         luma[:64, 384:512] = checkerboard(64, 128, 16, phase=16 * number)
         luma[64:, :] = checkerboard(64, 512, 32, phase=32 * number)
         stream.frame(luma)
-    return stream.beats, "3 x 512x128", "all 0, all 255 and checkerboards, ties and saturation"
+
+    # A one-sample checkerboard of 30 and 250 decimates to 140, a level that
+    # frame 2 lacks, so frame 3 refreshes. Frame 4 keeps the checkerboard only
+    # in its left half, beside flat 140, so it matches frame 3 exactly at about
+    # half the cost. Its refresh stays clear and its offset saturates high,
+    # which it does only when taken from the cost that frame 3 kept.
+    fine = np.where(checkerboard(128, 512, 1) > 0, 250, 30).astype(np.uint8)
+    stream.frame(fine)
+    luma = np.full((128, 512), 140, dtype=np.uint8)
+    luma[:, :256] = fine[:, :256]
+    stream.frame(luma)
+    return (stream.beats, "5 x 512x128",
+            "all 0, all 255 and checkerboards, ties, saturation, cost kept through a refresh")
 
 
 def case_long_1920():
@@ -396,13 +408,17 @@ def case_ring_wrap():
     stream.frame(tall.frame(0))
     stream.frame(tall.frame(1))
 
-    # Binary noise between two flat frames saturates the strip intra sum
-    # and drives the cost delta past both clamps.
+    # Binary noise after a flat frame saturates the strip intra sum and drives
+    # the cost delta past the high clamp, and the next frame drives it past the
+    # low clamp. Strip 1 of that frame is textured, so it keeps refresh clear
+    # and carries the clamped offset, while the flat strip 0 refreshes.
     stream.packet(model.Config(width=1536, height=128, w_intra=1, w_inter=1, shift=9,
                                threshold=0, gain=1))
     stream.frame(np.full((128, 1536), 77, dtype=np.uint8))
     stream.frame((stream.rng.integers(0, 2, (128, 1536)) * 255).astype(np.uint8))
-    stream.frame(np.full((128, 1536), 180, dtype=np.uint8))
+    luma = np.full((128, 1536), 180, dtype=np.uint8)
+    luma[64:] = Scene(18, 1536, 128).frame(0)[64:]
+    stream.frame(luma)
 
     stream.packet(model.Config(width=512, height=128))
     stream.frame(Scene(17, 512, 128).frame(0))
diff --git a/model/scd_model.py b/model/scd_model.py
index 2f92b04..5b5e050 100644
--- a/model/scd_model.py
+++ b/model/scd_model.py
@@ -513,8 +513,10 @@ class Segment:
             self.records.append((0, region_record(strip, region, valid, int(region_costs[region]),
                                                   int(sad[region]), int(dx[region]), int(dy[region]))))
 
+        # A refreshed strip is coded intra on the intra budget, so it
+        # carries no offset.
         refresh = refresh_flag(valid, intra_sum, inter_sum, config)
-        if valid:
+        if valid and not refresh:
             offset = budget_offset(intra_sum, reference.costs[strip], config.gain, config.shift)
         else:
             offset = 0
diff --git a/model/test_model.py b/model/test_model.py
index 681f40b..dc9d22d 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -360,6 +360,37 @@ def test_refresh_without_overflow():
     assert model.refresh_flag(1, 500, 0, config) == 0
     assert model.refresh_flag(0, 500, 0, config) == 1
 
+
+def test_refreshed_strip_has_no_offset():
+    # Frame 1 refreshes strip 0 (100 to 200) and turns strip 1 into a
+    # checkerboard of mean 100, which keeps an exact match. Frame 2 does the
+    # same to strip 0 at mean 200.
+    beats = packet(width=512, height=128, w_intra=1, w_inter=64, shift=2, threshold=0, gain=1)
+    grid = np.add.outer(np.arange(128), np.arange(512)) % 2 == 1
+    flat = np.full((128, 512), 100, dtype=np.uint8)
+    cut = flat.copy()
+    cut[:64] = 200
+    cut[64:] = np.where(grid[64:], 110, 90)
+    after = cut.copy()
+    after[:64] = np.where(grid[:64], 210, 190)
+    for luma in (flat, cut, after):
+        beats += luma_beats(luma)
+    strips = strip_records(model.run(beats, 6))
+    refresh = [(first >> 45) & 1 for first, _, _ in strips]
+    offset = [((first >> 24) + 0x8000) % 0x10000 - 0x8000 for first, _, _ in strips]
+    cost = [first & model.SUM_MAX for first, _, _ in strips]
+    assert refresh == [1, 1, 1, 0, 0, 0]
+
+    # the old rule would give strip 0 of frame 1 an offset
+    assert model.budget_offset(cost[2], cost[0], 1, 2) != 0
+    assert offset[2] == 0
+    assert offset[3] == model.budget_offset(cost[3], cost[1], 1, 2) != 0
+
+    # the refreshed strip still keeps its cost for the next frame
+    assert offset[4] == model.budget_offset(cost[4], cost[2], 1, 2)
+    assert offset[4] != model.budget_offset(cost[4], cost[0], 1, 2)
+    assert offset[5] == model.budget_offset(cost[5], cost[3], 1, 2)
+
 # =====================================================================
 # Records
 # =====================================================================
diff --git a/tb/sundance_scd_tb.sv b/tb/sundance_scd_tb.sv
index 0f80e56..a807698 100644
--- a/tb/sundance_scd_tb.sv
+++ b/tb/sundance_scd_tb.sv
@@ -79,6 +79,7 @@ module sundance_scd_tb;
   // Run settings and case files
   // ===================================================================
   string       test_name;
+  string       case_folder;
   string       gap_mode;
   string       ready_mode;
   string       in_path;
@@ -142,8 +143,8 @@ module sundance_scd_tb;
     int       strip_beats;
     logic [3:0] marker;
 
-    in_path  = {"tests/cases/", test_name, ".in"};
-    exp_path = {"tests/cases/", test_name, ".exp"};
+    in_path  = {case_folder, "/", test_name, ".in"};
+    exp_path = {case_folder, "/", test_name, ".exp"};
     require_file(in_path);
     require_file(exp_path);
     if (load_error != "")
@@ -229,6 +230,10 @@ module sundance_scd_tb;
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases";
+    if (case_folder == "")
+      reject("empty case folder");
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("period_ns=%f", period_ns))
@@ -260,6 +265,7 @@ module sundance_scd_tb;
     end else begin
       $display("test %s: %0d stream lines, %0d result beats, %0d segment(s), gaps %s, ready %s, seed %0d, period %0.3f ns, reset %0d edges",
                test_name, stream_lines, record_beats, segments, gap_mode, ready_mode, seed, period_ns, power_on_edges);
+      $display("test %s: cases from %s", test_name, case_folder);
       if (reset_sweep > 0)
         $display("test %s: %0d resets of %0d edges, %0d to %0d unstalled cycles after the first strip end",
                  test_name, reset_sweep, MINIMUM_EDGES, 0, (reset_sweep - 1) * reset_stride);
@@ -526,6 +532,11 @@ module sundance_scd_tb;
         $display("  expected %s", describe(expected[64], expected[63:0]));
         $display("  received %s", describe(res_tlast, res_tdata));
         report_error($sformatf("result mismatch at line %0d of %s", record_index + 1, exp_path));
+      end else if (res_tdata[63:62] == 2'b10 && res_tdata[45] && res_tdata[39:24] != 16'd0) begin
+        // A refreshed strip carries no budget offset. The expected file
+        // agrees with this beat, so it was written by an older model.
+        report_error($sformatf("refreshed strip with a budget offset at line %0d of %s: %s",
+                               record_index + 1, exp_path, describe(res_tlast, res_tdata)));
       end
       record_index++;
     end
