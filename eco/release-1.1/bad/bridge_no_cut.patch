--- a/rtl/top/osd_apb_bridge.sv
+++ b/rtl/top/osd_apb_bridge.sv
@@ -73,7 +73,7 @@
 
   // The core reset, as now or as seen earlier in this access. cut holds it
   // from a clock with psel high until PREADY or until psel falls.
-  assign reset_seen = core_reset || cut;
+  assign reset_seen = core_reset;
 
   // handshake
   always_ff @(posedge pclk) begin
