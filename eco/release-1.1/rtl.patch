diff --git a/rtl/top/gazipur_osd.sv b/rtl/top/gazipur_osd.sv
index 4eded9c..6262694 100644
--- a/rtl/top/gazipur_osd.sv
+++ b/rtl/top/gazipur_osd.sv
@@ -46,6 +46,8 @@ module gazipur_osd (
   logic [7:0] slice_rst_n;
   logic       apb_rst_n;
   logic       apb_core_reset;
+  logic       bridge_hold;
+  logic       ports_open;
 
   // bridge to register file
   logic        bridge_req;
@@ -118,9 +120,20 @@ module gazipur_osd (
     .compositor_rst_n(compositor_rst_n),
     .slice_rst_n     (slice_rst_n),
     .apb_rst_n       (apb_rst_n),
-    .apb_core_reset  (apb_core_reset)
+    .apb_core_reset  (apb_core_reset),
+    .bridge_hold     (bridge_hold),
+    .ports_open      (ports_open)
   );
 
+  // The input ports' readies are the units' ready registers, closed by the
+  // reset control from the moment rst_n falls until the units leave reset.
+  // Each unit takes a beat only while its port's ready is 1.
+  logic intake_tready;
+  logic compositor_vin_ready;
+
+  assign seg_tready = intake_tready && ports_open;
+  assign vin_ready = compositor_vin_ready && ports_open;
+
   osd_apb_bridge u_apb_bridge (
     .pclk       (pclk),
     .rst_n      (apb_rst_n),
@@ -145,6 +158,7 @@ module gazipur_osd (
     .clk          (clk),
     .rst_n        (regs_rst_n),
     .scan_en      (scan_en),
+    .bridge_hold  (bridge_hold),
     .bridge_req   (bridge_req),
     .bridge_write (bridge_write),
     .bridge_word  (bridge_word),
@@ -174,7 +188,8 @@ module gazipur_osd (
     .rst_n       (intake_rst_n),
     .scan_en     (scan_en),
     .seg_tvalid  (seg_tvalid),
-    .seg_tready  (seg_tready),
+    .port_open   (ports_open),
+    .seg_tready  (intake_tready),
     .seg_tdata   (seg_tdata),
     .seg_tuser   (seg_tuser),
     .seg_tlast   (seg_tlast),
@@ -227,7 +242,8 @@ module gazipur_osd (
     .rst_n        (compositor_rst_n),
     .scan_en      (scan_en),
     .vin_valid    (vin_valid),
-    .vin_ready    (vin_ready),
+    .port_open    (ports_open),
+    .vin_ready    (compositor_vin_ready),
     .vin_data     (vin_data),
     .vin_tag      (vin_tag),
     .vin_sof      (vin_sof),
diff --git a/rtl/top/osd_apb_bridge.sv b/rtl/top/osd_apb_bridge.sv
index bdb59bc..d61683f 100644
--- a/rtl/top/osd_apb_bridge.sv
+++ b/rtl/top/osd_apb_bridge.sv
@@ -2,7 +2,9 @@
 // four-phase req/ack handshake. The address, data and direction registers load
 // only while req and the synchronized ack are both low, so they hold still
 // whenever the core samples them. While the core is in reset an access ends
-// with PSLVERR and is never passed on.
+// with PSLVERR and is never passed on, and so does an access that saw the
+// core reset at any clock of it, even if the reset has gone when the access
+// phase comes: the reset level can rise and fall inside a setup phase.
 module osd_apb_bridge (
   input  logic        pclk,
   input  logic        rst_n,
@@ -29,6 +31,8 @@ module osd_apb_bridge (
   logic finished;
   logic idle;
   logic access;
+  logic cut;
+  logic reset_seen;
 
   // port registers
   always_ff @(posedge pclk) begin
@@ -67,20 +71,26 @@ module osd_apb_bridge (
   // PREADY, so finished blocks a second start until penable has dropped.
   assign access = psel_q && penable_q && !apb_pready && !finished;
 
+  // The core reset, as now or as seen earlier in this access. cut holds it
+  // from a clock with psel high until PREADY or until psel falls.
+  assign reset_seen = core_reset || cut;
+
   // handshake
   always_ff @(posedge pclk) begin
     if (!rst_n) begin
       req <= 1'b0;
+      cut <= 1'b0;
       finished <= 1'b0;
       apb_pready <= 1'b0;
       apb_pslverr <= 1'b0;
       apb_prdata <= '0;
     end else begin
       finished <= (finished || apb_pready) && penable_q;
+      cut <= psel_q && reset_seen && !apb_pready;
       apb_pready <= 1'b0;
       apb_pslverr <= 1'b0;
       apb_prdata <= '0;
-      if (req && core_reset) begin
+      if (req && reset_seen) begin
         req <= 1'b0;
         apb_pready <= 1'b1;
         apb_pslverr <= 1'b1;
@@ -90,7 +100,7 @@ module osd_apb_bridge (
         if (!write)
           apb_prdata <= rdata;
       end else if (idle && access) begin
-        if (core_reset) begin
+        if (reset_seen) begin
           apb_pready <= 1'b1;
           apb_pslverr <= 1'b1;
         end else begin
diff --git a/rtl/top/osd_compositor.sv b/rtl/top/osd_compositor.sv
index fb3c344..01002f7 100644
--- a/rtl/top/osd_compositor.sv
+++ b/rtl/top/osd_compositor.sv
@@ -9,6 +9,7 @@ module osd_compositor (
   input  logic              scan_en,
 
   input  logic              vin_valid,
+  input  logic              port_open,
   output logic              vin_ready,
   input  logic [119:0]      vin_data,
   input  logic [15:0]       vin_tag,
@@ -92,6 +93,7 @@ module osd_compositor (
     .rst_n     (rst_n),
     .scan_en   (scan_en),
     .vin_valid (vin_valid),
+    .port_open (port_open),
     .vin_ready (vin_ready),
     .vin_data  (vin_data),
     .vin_tag   (vin_tag),
diff --git a/rtl/top/osd_intake.sv b/rtl/top/osd_intake.sv
index c9ffcc4..3e88364 100644
--- a/rtl/top/osd_intake.sv
+++ b/rtl/top/osd_intake.sv
@@ -7,8 +7,10 @@ module osd_intake (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
-  // stream port
+  // stream port: seg_tready is the ready register; the port's ready is that
+  // register and port_open, and a beat is taken only while both are 1
   input  logic        seg_tvalid,
+  input  logic        port_open,
   output logic        seg_tready,
   input  logic [63:0] seg_tdata,
   input  logic        seg_tuser,
@@ -60,7 +62,7 @@ module osd_intake (
   logic        main_valid_next;
   logic        skid_valid_next;
 
-  assign accept = seg_tvalid && seg_tready;
+  assign accept = seg_tvalid && seg_tready && port_open;
 
   always_comb begin
     main_from_skid = 1'b0;
diff --git a/rtl/top/osd_regs.sv b/rtl/top/osd_regs.sv
index ed698de..4065363 100644
--- a/rtl/top/osd_regs.sv
+++ b/rtl/top/osd_regs.sv
@@ -3,11 +3,15 @@
 // direction are then captured, the access is made on the next clock, and ack
 // stays high until req falls. After a reset no request is taken before req has
 // been seen low, so a request left over from before the reset is never served.
+// bridge_hold, high from a core reset until the bridge has seen it, counts as
+// a reset for that: a request raised before the bridge saw the reset is ended
+// by the bridge with PSLVERR, so it must not land here.
 module osd_regs (
   input  logic              clk,
   input  logic              rst_n,
   input  logic              scan_en,
   // bridge handshake
+  input  logic              bridge_hold,
   input  logic              bridge_req,
   input  logic              bridge_write,
   input  logic [9:0]        bridge_word,
@@ -72,7 +76,9 @@ module osd_regs (
       pending <= 1'b0;
       bridge_ack <= 1'b0;
     end else begin
-      if (!req_sync)
+      if (bridge_hold)
+        armed <= 1'b0;
+      else if (!req_sync)
         armed <= 1'b1;
       pending <= take;
       if (pending)
diff --git a/rtl/top/osd_reset_ctrl.sv b/rtl/top/osd_reset_ctrl.sv
index b4ab3c1..9b68a9f 100644
--- a/rtl/top/osd_reset_ctrl.sv
+++ b/rtl/top/osd_reset_ctrl.sv
@@ -1,7 +1,13 @@
 // Reset generation for both clock domains. The core reset is synchronized,
 // held for 40 more clocks by a stretch counter, and handed to every spine unit
-// and every slice from a register of its own. The APB domain takes presetn
-// through its own synchronizer and sees the core reset level through two flops.
+// and every slice from a register of its own. ports_open closes the stream
+// and video input ports from the moment rst_n falls, through the synchronizer's
+// asynchronous clear, until the stretch ends, since the units' own resets
+// reach their ready registers only two clocks after the fall. The APB domain takes presetn
+// through its own synchronizer. It sees the core reset as a level that the
+// core holds up until the APB domain's copy of it has come back, so that the
+// bridge sees every core reset, however short against pclk, and the register
+// file takes no request until it has.
 module osd_reset_ctrl (
   input  logic       clk,
   input  logic       rst_n,
@@ -13,7 +19,9 @@ module osd_reset_ctrl (
   output logic       compositor_rst_n,
   output logic [7:0] slice_rst_n,
   output logic       apb_rst_n,
-  output logic       apb_core_reset
+  output logic       apb_core_reset,
+  output logic       bridge_hold,
+  output logic       ports_open
 );
 
   localparam logic [5:0] STRETCH_LAST = 6'd39;
@@ -21,6 +29,10 @@ module osd_reset_ctrl (
   logic       core_rst_n_sync;
   logic [5:0] stretch_count;
   logic       core_reset;
+  logic       apb_reset_flag;
+  logic       apb_reset_pend;
+  logic       apb_reset_seen;
+  logic       apb_reset_echo;
 
   // core reset synchronizer
   osd_reset_sync u_core_reset_sync (
@@ -40,6 +52,10 @@ module osd_reset_ctrl (
     end
   end
 
+  // Low while the synchronizer's output is low or the stretch runs: the units
+  // leave reset a clock after the stretch ends, with their readies still low.
+  assign ports_open = core_rst_n_sync && !core_reset;
+
   // one reset register per unit and per slice
   always_ff @(posedge clk) begin
     intake_rst_n <= !core_reset;
@@ -56,15 +72,54 @@ module osd_reset_ctrl (
     .rst_n_out(apb_rst_n)
   );
 
-  // The level synchronizer has no reset, so the bridge sees the true core
-  // state from its first clock after presetn is released.
+  // Core reset level for the APB domain, a four-phase handshake with the
+  // APB domain's synchronizer, whose output comes back a pclk edge later
+  // through two flops as apb_reset_seen. The flag rises with the core reset, once the copy of the
+  // last rise has gone low (until then pend keeps the reset), and falls once
+  // the core reset has ended and the copy of this rise is back. The core
+  // never waits for pclk; only the register file's handshake does, through
+  // bridge_hold. A copy still high from the last round is never taken for
+  // the answer to a new rise, since the flag rises only while the copy
+  // reads low.
+  always_ff @(posedge clk) begin
+    apb_reset_flag <= (apb_reset_flag && core_reset)
+        || (!apb_reset_seen && (apb_reset_flag || apb_reset_pend || core_reset));
+    apb_reset_pend <= apb_reset_seen && (apb_reset_pend || (core_reset && !apb_reset_flag));
+  end
+
+  assign bridge_hold = apb_reset_flag || apb_reset_pend;
+
+  // The level synchronizer is cleared by the APB reset, so that the flag and
+  // its copy are known after presetn even in simulation from X. With presetn
+  // low the copy reads low, and the flag, if raised, waits for the release.
   osd_sync_2ff #(
     .WIDTH(1)
   ) u_core_reset_level (
     .clk     (pclk),
-    .rst_n   (1'b1),
-    .async_in(core_reset),
+    .rst_n   (apb_rst_n),
+    .async_in(apb_reset_flag),
     .sync_out(apb_core_reset)
   );
 
+  // The copy goes back from a register one pclk edge behind the bridge's,
+  // so that the bridge has dropped a request raised on the edge where the
+  // level rose before the core can see the copy. The core domain's
+  // synchronizer has no reset: after a core reset it must still show a
+  // copy that is high.
+  always_ff @(posedge pclk) begin
+    if (!apb_rst_n)
+      apb_reset_echo <= 1'b0;
+    else
+      apb_reset_echo <= apb_core_reset;
+  end
+
+  osd_sync_2ff #(
+    .WIDTH(1)
+  ) u_apb_reset_seen (
+    .clk     (clk),
+    .rst_n   (1'b1),
+    .async_in(apb_reset_echo),
+    .sync_out(apb_reset_seen)
+  );
+
 endmodule
diff --git a/rtl/top/osd_video_in.sv b/rtl/top/osd_video_in.sv
index 3da9598..01c514a 100644
--- a/rtl/top/osd_video_in.sv
+++ b/rtl/top/osd_video_in.sv
@@ -1,10 +1,13 @@
-// Two-entry input buffer of the compositor, so that vin_ready comes from a flop.
+// Two-entry input buffer of the compositor. vin_ready is its ready register;
+// the port's ready is that register and port_open, and a beat is taken only
+// while both are 1.
 module osd_video_in (
   input  logic         clk,
   input  logic         rst_n,
   input  logic         scan_en,
 
   input  logic         vin_valid,
+  input  logic         port_open,
   output logic         vin_ready,
   input  logic [119:0] vin_data,
   input  logic [15:0]  vin_tag,
@@ -29,7 +32,7 @@ module osd_video_in (
   logic [1:0]   entry_clk;
   logic [137:0] entry [2];
 
-  assign accept = vin_valid & vin_ready;
+  assign accept = vin_valid & vin_ready & port_open;
   assign count_next = count + {1'b0, accept} - {1'b0, pop};
 
   // occupancy and ready
