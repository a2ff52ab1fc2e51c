--- a/rtl/top_regs.sv
+++ b/rtl/top_regs.sv
@@ -144,7 +144,7 @@
   end
 
   // registers
-  logic [15:0] subimages;
+  logic [31:0] subimages;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -164,7 +164,7 @@
         tile_enable <= command_wdata[TILES-1:0];
       end
       commit_request <= write && command_addr == ADDRESS_COMMIT;
-      subimages <= subimages + 16'(subimage_done);
+      subimages <= subimages + 32'(subimage_done);
     end
   end
 
@@ -215,7 +215,7 @@
       ADDRESS_TILE_ENABLE: read_value = 32'(tile_enable);
       ADDRESS_STATUS:      read_value = 32'(tile_busy);
       ADDRESS_ERROR:       read_value = {8'b0, angle_error, load_error, 7'b0, order_error};
-      ADDRESS_SUBIMAGES:   read_value = 32'(subimages);
+      ADDRESS_SUBIMAGES:   read_value = subimages;
       default:             read_value = '0;
     endcase
   end
