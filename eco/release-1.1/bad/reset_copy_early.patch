--- a/rtl/top/osd_reset_ctrl.sv
+++ b/rtl/top/osd_reset_ctrl.sv
@@ -110,7 +110,7 @@
   ) u_apb_reset_seen (
     .clk     (clk),
     .rst_n   (1'b1),
-    .async_in(apb_reset_echo),
+    .async_in(apb_core_reset),
     .sync_out(apb_reset_seen)
   );
 
