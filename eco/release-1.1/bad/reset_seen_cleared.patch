--- a/rtl/top/osd_reset_ctrl.sv
+++ b/rtl/top/osd_reset_ctrl.sv
@@ -109,7 +109,7 @@
     .WIDTH(1)
   ) u_apb_reset_seen (
     .clk     (clk),
-    .rst_n   (1'b1),
+    .rst_n   (!core_reset),
     .async_in(apb_reset_echo),
     .sync_out(apb_reset_seen)
   );
