--- a/rtl/top/osd_reset_ctrl.sv
+++ b/rtl/top/osd_reset_ctrl.sv
@@ -74,9 +74,8 @@
   // the answer to a new rise, since the flag rises only while the copy
   // reads low.
   always_ff @(posedge clk) begin
-    apb_reset_flag <= (apb_reset_flag && core_reset)
-        || (!apb_reset_seen && (apb_reset_flag || apb_reset_pend || core_reset));
-    apb_reset_pend <= apb_reset_seen && (apb_reset_pend || (core_reset && !apb_reset_flag));
+    apb_reset_flag <= core_reset || (!apb_reset_seen && apb_reset_flag);
+    apb_reset_pend <= 1'b0;
   end
 
   assign bridge_hold = apb_reset_flag || apb_reset_pend;
