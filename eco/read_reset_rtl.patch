--- a/rtl/top_regs.sv
+++ b/rtl/top_regs.sv
@@ -2,7 +2,9 @@
 // captures a request and raises req_level, and the core side sees it through a
 // synchronizer, makes the access, leaves read data in rdata_hold and raises
 // ack_level. The port side then pulses reg_ack, lowers req_level and takes no new
-// request until ack_level has fallen, so either domain can be reset alone.
+// request until ack_level has fallen, so either domain can be reset alone. A core
+// reset leaves ack_level up, so an access once made is acknowledged with the data
+// it left and is never made a second time.
 module top_regs
   import bp_pkg::*;
 (
@@ -122,14 +124,21 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       access <= 1'b0;
-      ack_level <= 1'b0;
     end else begin
       access <= take;
-      if (access) begin
-        ack_level <= 1'b1;
-      end else if (!req_seen) begin
-        ack_level <= 1'b0;
-      end
+    end
+  end
+
+  // ack_level is cleared by the register-port reset and not by rst_n. A core
+  // reset that cleared it while req_level is still up would let the core take
+  // the same request again and rewrite rdata_hold as the port side samples it.
+  always_ff @(posedge clk) begin
+    if (!port_rst_core_n) begin
+      ack_level <= 1'b0;
+    end else if (access) begin
+      ack_level <= 1'b1;
+    end else if (!req_seen) begin
+      ack_level <= 1'b0;
     end
   end
 
