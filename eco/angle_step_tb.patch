--- a/tb/bp_cluster_tb.sv
+++ b/tb/bp_cluster_tb.sv
@@ -3,10 +3,12 @@
 
   localparam int TILES = 8;
   localparam int CASE_SUBIMAGES = 16;
-  localparam int ANGLE_SETS = 6;
+  localparam int ANGLE_SETS = 7;
   localparam int BEATS_IN = 192;
   localparam int BEATS_OUT = 256;
   localparam int BATCH_BEATS = TILES * BEATS_OUT;
+  localparam int CLOCKWISE_SET = 6;
+  localparam int CLOCKWISE_LINE = CLOCKWISE_SET * CASE_SUBIMAGES * BEATS_OUT;
   localparam int SCAN_CHAINS = 38;
   localparam real REG_PERIOD = 5.0;
   localparam int BATCH_GOAL = 2400;
@@ -267,20 +269,27 @@
     check_file("tests/cases/angle_sets.hex");
     check_file("tests/cases/sino.hex");
     check_file("tests/cases/pixels.hex");
+    check_file("tests/cases/clockwise_sets.hex");
+    check_file("tests/cases/clockwise_pixels.hex");
 
     // Fill with values that no case line can hold, so that a short file is caught.
     foreach (angle_sets[index]) angle_sets[index] = '1;
     foreach (sino_mem[index]) sino_mem[index] = '1;
     foreach (pixel_mem[index]) pixel_mem[index] = '1;
-    $readmemh("tests/cases/angle_sets.hex", angle_sets);
+    $readmemh("tests/cases/angle_sets.hex", angle_sets, 0, CLOCKWISE_SET - 1);
+    $readmemh("tests/cases/clockwise_sets.hex", angle_sets, CLOCKWISE_SET);
     $readmemh("tests/cases/sino.hex", sino_mem);
-    $readmemh("tests/cases/pixels.hex", pixel_mem);
+    $readmemh("tests/cases/pixels.hex", pixel_mem, 0, CLOCKWISE_LINE - 1);
+    $readmemh("tests/cases/clockwise_pixels.hex", pixel_mem, CLOCKWISE_LINE);
 
-    if (angle_sets[ANGLE_SETS-1] == '1 || sino_mem[CASE_SUBIMAGES*BEATS_IN-1] == '1)
-      fail("angle_sets.hex or sino.hex is shorter than expected");
+    if (angle_sets[CLOCKWISE_SET-1] == '1 || angle_sets[ANGLE_SETS-1] == '1 || sino_mem[CASE_SUBIMAGES*BEATS_IN-1] == '1)
+      fail("angle_sets.hex, clockwise_sets.hex or sino.hex is shorter than expected");
     foreach (pixel_mem[index])
       if (pixel_mem[index][79:74] != 6'd0) begin
-        fail($sformatf("pixels.hex line %0d is missing or malformed", index));
+        if (index < CLOCKWISE_LINE)
+          fail($sformatf("pixels.hex line %0d is missing or malformed", index));
+        else
+          fail($sformatf("clockwise_pixels.hex line %0d is missing or malformed", index - CLOCKWISE_LINE));
         break;
       end
     if (angle_sets[0] != STEP_RESET)
@@ -894,9 +903,13 @@
 
   task automatic finish_test();
     int total = 0;
-    foreach (set_matches[set]) total += set_matches[set];
-    $display("%0d subimages checked (by angle set: %0d %0d %0d %0d %0d %0d), %0d sinogram beats, %0d register transfers (mean %0d, max %0d reg_clk cycles)",
-             total, set_matches[0], set_matches[1], set_matches[2], set_matches[3], set_matches[4], set_matches[5], beats_in,
+    string by_set = "";
+    foreach (set_matches[set]) begin
+      total += set_matches[set];
+      by_set = {by_set, $sformatf(" %0d", set_matches[set])};
+    end
+    $display("%0d subimages checked (by angle set:%0s), %0d sinogram beats, %0d register transfers (mean %0d, max %0d reg_clk cycles)",
+             total, by_set, beats_in,
              reg_transfers, reg_transfers > 0 ? reg_transfer_cycles / reg_transfers : 0, reg_transfer_max);
     if (errors == 0)
       $display("BENCH PASS");
