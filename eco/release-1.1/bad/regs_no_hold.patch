--- a/rtl/top/osd_regs.sv
+++ b/rtl/top/osd_regs.sv
@@ -76,9 +76,7 @@
       pending <= 1'b0;
       bridge_ack <= 1'b0;
     end else begin
-      if (bridge_hold)
-        armed <= 1'b0;
-      else if (!req_sync)
+      if (!req_sync)
         armed <= 1'b1;
       pending <= take;
       if (pending)
