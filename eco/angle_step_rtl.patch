--- a/rtl/top_angle.sv
+++ b/rtl/top_angle.sv
@@ -80,7 +80,8 @@
     if (start) begin
       phase <= {angle_start, 1'b0};
       level_base <= {angle_start, 1'b0};
-      level_step <= {1'b0, angle_step};
+      // Sign-extend the step, which is a signed angle (0x8000 and above turn clockwise).
+      level_step <= {angle_step[15], angle_step};
       entry <= '0;
     end else if (load_entry) begin
       entry <= entry + 6'd1;
