--- a/tb/checks/osd_read_latency_tb.sv
+++ b/tb/checks/osd_read_latency_tb.sv
@@ -222,6 +222,10 @@
     end
     watching = 1;
 
+    // An access set up within eight pclk cycles of the core reset's end may
+    // still end with PSLVERR, so the first write waits ten.
+    repeat (10) @(negedge pclk);
+
     // box 0 at (0, 0), window 0, enabled
     apb_write(12'h100, 32'h0);
     apb_write(12'h104, 32'h1);
--- a/tb/osd_tb.sv
+++ b/tb/osd_tb.sv
@@ -36,6 +36,7 @@
 
   // clocks and resets
   real clock_ns = 0.888;
+  real pclk_ns = 10.0;
   logic clk = 1'b0;
   logic pclk = 1'b0;
   logic rst_n = 1'b0;
@@ -197,12 +198,23 @@
     return random_state;
   endfunction
 
-  // The half period is rounded to the 1 ps precision.
+  // Half periods are rounded to the 1 ps precision.
+  function automatic real rounded_period(input real requested);
+    return 2.0 * $rtoi(requested * 500.0 + 0.5) / 1000.0;
+  endfunction
+
   function automatic real core_period();
     real requested;
     requested = 0.8888;
     void'($value$plusargs("period_ns=%f", requested));
-    return 2.0 * $rtoi(requested * 500.0 + 0.5) / 1000.0;
+    return rounded_period(requested);
+  endfunction
+
+  function automatic real apb_period();
+    real requested;
+    requested = 10.0;
+    void'($value$plusargs("pclk_ns=%f", requested));
+    return rounded_period(requested);
   endfunction
 
   // clocks
@@ -211,10 +223,11 @@
     forever #(clock_ns / 2.0) clk = ~clk;
   end
 
-  // pclk runs at 10 ns with its own phase
+  // pclk at +pclk_ns with its own phase
   initial begin
+    pclk_ns = apb_period();
     #3.71;
-    forever #5.0 pclk = ~pclk;
+    forever #(pclk_ns / 2.0) pclk = ~pclk;
   end
 
   initial begin
@@ -226,6 +239,84 @@
   end
 
   // ------------------------------------------------------------------
+  // reset level model
+
+  // The core reset as the bridge sees it, modelled from the ports: the core
+  // reset synchronizer and its 40-clock stretch, the flag and its pending
+  // rise, the level's two pclk flops, the echo and its two clk flops back
+  // (doc/spec.rst, Resets). An access that saw the level at a pclk edge from
+  // its setup phase on must end with PSLVERR, and any other with OKAY.
+  // Checked at each PREADY while level_model_on is set.
+  logic [1:0] model_core_sync = '0;
+  logic [5:0] model_stretch = '0;
+  logic       model_core_reset = 1'b1;
+  logic       model_flag = 1'b0;
+  logic       model_pend = 1'b0;
+  logic [1:0] model_seen = '0;
+  logic [1:0] model_apb_sync = '0;
+  logic [1:0] model_level = '0;
+  logic       model_echo = 1'b0;
+  logic       model_psel = 1'b0;
+  logic       model_cut = 1'b0;
+  logic       model_error_due = 1'b0;
+  bit         level_model_on = 1'b0;
+  int         level_model_checks = 0;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      model_core_sync <= '0;
+    else
+      model_core_sync <= {model_core_sync[0], 1'b1};
+  end
+
+  always @(posedge clk) begin
+    if (!model_core_sync[1]) begin
+      model_stretch <= '0;
+      model_core_reset <= 1'b1;
+    end else if (model_core_reset) begin
+      model_stretch <= model_stretch + 6'd1;
+      model_core_reset <= model_stretch != 6'd39;
+    end
+    model_flag <= (model_flag && model_core_reset)
+        || (!model_seen[1] && (model_flag || model_pend || model_core_reset));
+    model_pend <= model_seen[1] && (model_pend || (model_core_reset && !model_flag));
+    model_seen <= {model_seen[0], model_echo};
+  end
+
+  always @(posedge pclk or negedge presetn) begin
+    if (!presetn)
+      model_apb_sync <= '0;
+    else
+      model_apb_sync <= {model_apb_sync[0], 1'b1};
+  end
+
+  always @(posedge pclk) begin
+    if (!model_apb_sync[1]) begin
+      model_level <= '0;
+      model_echo <= 1'b0;
+      model_psel <= 1'b0;
+      model_cut <= 1'b0;
+      model_error_due <= 1'b0;
+    end else begin
+      model_level <= {model_level[0], model_flag};
+      model_echo <= model_level[1];
+      model_psel <= apb_psel;
+      model_cut <= model_psel && (model_level[1] || model_cut) && !apb_pready;
+      model_error_due <= model_level[1] || model_cut;
+    end
+  end
+
+  always @(negedge pclk) begin
+    if (level_model_on && apb_psel === 1'b1 && apb_pready === 1'b1) begin
+      level_model_checks++;
+      if (apb_pslverr !== model_error_due)
+        complain($sformatf("APB %s at 0x%03h ended with %s, the reset level model gives %s",
+                           choose(apb_pwrite, "write", "read"), apb_paddr, choose(apb_pslverr, "PSLVERR", "OKAY"),
+                           choose(model_error_due, "PSLVERR", "OKAY")));
+    end
+  end
+
+  // ------------------------------------------------------------------
   // reporting
 
   function automatic void complain(input string message);
@@ -282,6 +373,12 @@
     if (idle_watch && {apb_prdata, apb_pready, apb_pslverr} !== idle_apb_outputs)
       complain("an APB output moved during the idle window");
 
+  // last rise of PREADY
+  real ready_ns = 0.0;
+
+  always @(posedge apb_pready)
+    ready_ns = $realtime;
+
   // Test steps live in a class so that Verilator compiles each one once
   // instead of inlining it at every call.
   class osd_tb_test;
@@ -1516,6 +1613,132 @@
     endtask
 
     // ------------------------------------------------------------------
+    // slow_pclk: core resets across APB writes at any pclk period
+
+    // A write to BOX_GLYPH_1 meets a one-clock rst_n pulse the given number of
+    // pclk periods after its setup phase begins, and a write to BOX_PANEL_1
+    // follows at once. Each must end with OKAY, having landed before the reset
+    // cleared it, or with PSLVERR and no effect, so BOX_GLYPH_1 reads 0. A
+    // write cut before its request reached the core can only end with PSLVERR.
+    // PSLVERR must come within four pclk cycles of the reset, plus the three
+    // clocks that the core takes to raise its reset level.
+    task cut_write(input real periods, input string phase, input bit before_request, input logic [31:0] data);
+      logic [11:0] address;
+      logic [31:0] read_data;
+      logic slave_error;
+      logic aborted;
+      logic [31:0] next_expected;
+      logic next_error;
+      logic [31:0] value;
+      real setup_ns;
+      real reset_ns;
+      address = box_reg_addr(1, GLYPH);
+      fork
+        apb_raw(1'b1, address, data, read_data, slave_error, aborted);
+        begin
+          wait_new_access(1'b0);
+          setup_ns = $realtime;
+          #(periods * pclk_ns);
+          core_reset_fall();
+          reset_ns = $realtime;
+          core_reset_rise(1);
+        end
+      join
+      if (aborted) begin
+        complain($sformatf("rst_n %s: the write did not complete", phase));
+      end else begin
+        $display("slow_pclk: rst_n %s, %0.2f periods into the write: %s, reset to PREADY %0.2f periods",
+                 phase, (reset_ns - setup_ns) / pclk_ns, choose(slave_error, "PSLVERR", "OKAY"),
+                 (ready_ns - reset_ns) / pclk_ns);
+        if (!slave_error && before_request)
+          complain($sformatf("rst_n %s: the write ended with OKAY", phase));
+        if (slave_error && ready_ns > reset_ns + 4.0 * pclk_ns + 3.0 * clock_ns)
+          complain($sformatf("rst_n %s: PSLVERR came %0.2f pclk periods after the reset", phase,
+                             (ready_ns - reset_ns) / pclk_ns));
+      end
+
+      write_across_core_reset(box_reg_addr(1, PANEL), ~data, next_expected, next_error);
+      reg_read(address, value);
+      if (value !== '0)
+        complain($sformatf("rst_n %s: BOX_GLYPH_1 reads %s after %s", phase, hex(value),
+                           choose(slave_error, "PSLVERR", "OKAY")));
+      u_score.note_write(address, value);
+      reg_expect(box_reg_addr(1, PANEL), next_expected);
+    endtask
+
+    // level_fall: after the shortest core reset, a write set up at each pclk
+    // cycle while the reset level rises and falls on the APB side, so that
+    // one sees the level in its setup phase only. Each PREADY is checked
+    // against the reset level model, and each write must have landed after
+    // OKAY and left BOX_GLYPH_1 at its reset value 0 after PSLVERR.
+    task test_level_fall();
+      logic [11:0] address;
+      logic [31:0] read_data;
+      logic [31:0] data;
+      logic [31:0] value;
+      logic slave_error;
+      logic aborted;
+      int errors_seen;
+      $display("level_fall: pclk %0.1f ns", pclk_ns);
+      start_up();
+      level_model_on = 1'b1;
+      address = box_reg_addr(1, GLYPH);
+      errors_seen = 0;
+      for (int cycles = 0; cycles < 12; cycles++) begin
+        data = 32'h0700_0000 + 32'(cycles);
+        core_reset_fall();
+        core_reset_rise(1);
+        repeat (cycles) @(negedge pclk);
+        apb_raw(1'b1, address, data, read_data, slave_error, aborted);
+        if (aborted)
+          complain($sformatf("level_fall: the write %0d cycles after the reset did not complete", cycles));
+        errors_seen += slave_error;
+        wait_core_ready();
+        reg_read(address, value);
+        if (value !== (slave_error ? 32'h0 : data))
+          complain($sformatf("level_fall: BOX_GLYPH_1 reads %s after %s", hex(value),
+                             choose(slave_error, "PSLVERR", "OKAY")));
+        u_score.note_write(address, value);
+      end
+      $display("level_fall: %0d of 12 writes ended with PSLVERR; %0d PREADYs matched the reset level model",
+               errors_seen, level_model_checks);
+      if (level_model_checks == 0)
+        complain("level_fall: no PREADY was checked against the model");
+    endtask
+
+    // Few accesses, since each takes seven pclk cycles. The reset phases are
+    // named for a slow pclk, where the core answers within a cycle.
+    task test_slow_pclk();
+      watchdog_us = 50.0 + 0.5 * pclk_ns;
+      $display("slow_pclk: pclk %0.1f ns", pclk_ns);
+      start_up();
+      level_model_on = 1'b1;
+
+      send_label(0);
+      wait_lanes_idle();
+      expect_error('0);
+      take_image(0);
+      check_boxes('{0}, 1);
+
+      // the request rises 2.5 periods into the write, PREADY 5.5
+      cut_write(0.2, "in the setup phase", 1, 32'h1234_5678);
+      cut_write(2.3, "before the request", 1, 32'h2345_6789);
+      cut_write(2.5, "as the request is raised", 0, 32'h3456_789A);
+      cut_write(3.0, "while the bridge waits", 0, 32'h0567_89AB);
+      cut_write(5.0, "before PREADY", 0, 32'h1678_9ABC);
+      cut_write(5.7, "after PREADY", 0, 32'h2789_ABCD);
+
+      // back to normal
+      reg_write(box_reg_addr(17, POS), box_position(96, 200));
+      reg_expect(box_reg_addr(17, POS), box_position(96, 200));
+      send_label(2);
+      wait_lanes_idle();
+      expect_error('0);
+      take_image(2);
+      check_boxes('{0, 2}, 2);
+    endtask
+
+    // ------------------------------------------------------------------
     // backpressure: gaps and stalls on every port
 
     task test_backpressure();
@@ -1733,7 +1956,10 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     clock_ns = core_period();
+    pclk_ns = apb_period();
     $display("test %s, seed %0d, core clock %0.4f ns", test_name, seed, clock_ns);
+    if (pclk_ns < 10.0)
+      complain($sformatf("pclk period of %0.3f ns, the interface allows 10 ns and up", pclk_ns));
 
     u_cases.load();
     if (u_cases.errors == 0) begin
@@ -1752,6 +1978,8 @@
       "workload": test.test_workload();
       "idle": test.test_idle();
       "short_edges": test.test_short_edges();
+      "slow_pclk": test.test_slow_pclk();
+      "level_fall": test.test_level_fall();
       default: complain($sformatf("unknown test %s", test_name));
     endcase
     repeat (20) @(negedge clk);
--- a/tb/unit/osd_apb_tb.sv
+++ b/tb/unit/osd_apb_tb.sv
@@ -20,10 +20,16 @@
   always #(clk_half) clk = ~clk;
 
   real pclk_half = 5.0;
+  bit  pclk_run = 1'b1;
 
+  // pclk_run = 0 holds pclk at its level until it is set again
   initial begin
     #1.37;
-    forever #(pclk_half) pclk = ~pclk;
+    forever begin
+      #(pclk_half);
+      if (pclk_run)
+        pclk = ~pclk;
+    end
   end
 
   // device under test
@@ -34,6 +40,7 @@
   logic [7:0]  slice_rst_n;
   logic        apb_rst_n;
   logic        apb_core_reset;
+  logic        bridge_hold;
   logic        apb_psel = 1'b0;
   logic        apb_penable = 1'b0;
   logic        apb_pwrite = 1'b0;
@@ -76,6 +83,9 @@
     .compositor_rst_n(compositor_rst_n),
     .slice_rst_n     (slice_rst_n),
     .apb_rst_n       (apb_rst_n),
+`ifndef OSD_RELEASE_1_0
+    .bridge_hold     (bridge_hold),
+`endif
     .apb_core_reset  (apb_core_reset)
   );
 
@@ -99,11 +109,24 @@
     .rdata      (bridge_rdata)
   );
 
+  // +req_skew_ns delays the request on its way into the register file, as a
+  // longer wire would, against the reset level's copy
+  real  req_skew = 0.0;
+  logic bridge_req_late = 1'b0;
+
+  initial void'($value$plusargs("req_skew_ns=%f", req_skew));
+
+  always @(bridge_req)
+    bridge_req_late <= #(req_skew) bridge_req;
+
   osd_regs u_regs (
     .clk          (clk),
     .rst_n        (regs_rst_n),
     .scan_en      (1'b0),
-    .bridge_req   (bridge_req),
+`ifndef OSD_RELEASE_1_0
+    .bridge_hold  (bridge_hold),
+`endif
+    .bridge_req   (bridge_req_late),
     .bridge_write (bridge_write),
     .bridge_word  (bridge_word),
     .bridge_wdata (bridge_wdata),
@@ -153,15 +176,28 @@
       fail("unit reset registers disagree");
   end
 
-  // core reset length: at least 40 clocks after rst_n rises
+  // core reset length: at least 40 clocks after rst_n rises. An rst_n pulse
+  // that falls less than three clocks before the unit registers leave an
+  // earlier reset has not reached them yet; they go back into reset a clock
+  // later.
   realtime rst_rise = -1.0;
+  realtime last_rst_fall = -1.0;
 
   always @(posedge rst_n)
     rst_rise = $realtime;
 
+  always @(negedge rst_n)
+    last_rst_fall = $realtime;
+
   always @(posedge regs_rst_n) begin
-    if (rst_rise >= 0.0 && $realtime - rst_rise < 41.5 * CLK_PERIOD)
+    if (rst_rise >= 0.0 && $realtime - rst_rise < 41.5 * CLK_PERIOD
+        && $realtime - last_rst_fall >= 2.5 * CLK_PERIOD)
       fail($sformatf("core reset released %0.1f ns after rst_n", $realtime - rst_rise));
+    if (rst_rise >= 0.0 && $realtime - last_rst_fall < 2.5 * CLK_PERIOD) begin
+      repeat (3) @(posedge clk);
+      if (regs_rst_n !== 1'b0)
+        fail("unit registers left reset as rst_n fell and did not go back");
+    end
   end
 
   // interrupted writes
@@ -201,6 +237,8 @@
   // presetn is low.
   int presetn_falls = 0;
   realtime access_end = -1.0;
+  realtime setup_time = -1.0;
+  realtime ready_time = -1.0;
 
   always @(negedge presetn) begin
     presetn_falls++;
@@ -208,6 +246,32 @@
     apb_penable = 1'b0;
   end
 
+  // The bridge's rule for the core reset level (doc/spec.rst, Resets): it ends
+  // with PSLVERR every access in which it saw the level, at any pclk edge from
+  // the setup phase on, even if the level has fallen by the access phase. A
+  // model from the ports and the level: psel_seen is PSEL at the last edge,
+  // level_seen that the access under way has seen the level at an edge, and
+  // level_at_ready what the bridge had seen before the edge that raised PREADY.
+  logic psel_seen = 1'b0;
+  logic level_seen = 1'b0;
+  logic level_at_ready = 1'b0;
+  logic level_up_at_ready = 1'b0;
+  int   level_rule_misses = 0;
+
+  always @(posedge pclk) begin
+    if (!apb_rst_n) begin
+      psel_seen <= 1'b0;
+      level_seen <= 1'b0;
+      level_at_ready <= 1'b0;
+      level_up_at_ready <= 1'b0;
+    end else begin
+      level_at_ready <= apb_core_reset || level_seen;
+      level_up_at_ready <= apb_core_reset;
+      level_seen <= psel_seen && (apb_core_reset || level_seen) && !apb_pready;
+      psel_seen <= apb_psel;
+    end
+  end
+
   task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit slverr, output bit done);
     int waited;
@@ -223,6 +287,7 @@
     if (!presetn)
       return;
     falls = presetn_falls;
+    setup_time = $realtime;
     apb_psel = 1'b1;
     apb_penable = 1'b0;
     apb_pwrite = write;
@@ -239,8 +304,13 @@
       if (presetn_falls != falls)
         return;
       if (apb_pready) begin
+        ready_time = $realtime;
         rdata = apb_prdata;
         slverr = apb_pslverr;
+        if (level_at_ready && !slverr) begin
+          level_rule_misses++;
+          fail($sformatf("access to %h ended OKAY after the bridge had seen the core reset level", addr));
+        end
         @(posedge pclk);
         done = presetn_falls == falls && presetn;
         break;
@@ -777,8 +847,555 @@
     clk_half = CLK_HALF;
   endtask
 
+  // Limits of use (+test=limits +pclk_ns=P). With pclk at P ns: core resets of
+  // the shortest length cut into every phase of reads and writes and at random
+  // phases, both resets in either order and either held, and pclk stopped
+  // during a core reset. An access that overlaps a core reset, from its setup
+  // phase to its PREADY, must either complete before the reset with OKAY and
+  // its effect, or end with PSLVERR and have no effect; none may hang, and the
+  // core must leave reset without pclk.
+
+  // where the core reset reached the register file
+  realtime rst_fall = -1.0;
+  realtime regs_rise = -1.0;
+
+  always @(negedge rst_n)
+    rst_fall = $realtime;
+
+  always @(posedge regs_rst_n)
+    regs_rise = $realtime;
+
+  // While a cut is watched: each core reset that reached the register file,
+  // from the fall of the rst_n pulse that began it to the release of the
+  // registers, and in which of the phases around them (0 before the first,
+  // k after the k-th) the watched value stood in its box register.
+  bit          watch_on = 0;
+  int          watch_box = 0;
+  logic [29:0] watch_value = '0;
+  int          resets_reached = 0;
+  realtime     reset_begin [4];
+  realtime     reset_end [4];
+  bit [4:0]    seen_in = '0;
+  bit          seen_before;
+  bit          seen_after;
+
+  always @(negedge regs_rst_n) begin
+    if (watch_on && resets_reached < 4) begin
+      reset_begin[resets_reached] = rst_fall;
+      resets_reached++;
+    end
+  end
+
+  always @(posedge regs_rst_n) begin
+    if (watch_on && resets_reached > 0 && resets_reached <= 4)
+      reset_end[resets_reached - 1] = $realtime;
+  end
+
+  always @(posedge clk) begin
+    if (!watch_on) begin
+      seen_in <= '0;
+      resets_reached <= 0;
+    end else if (regs_rst_n && box_glyph[watch_box] === watch_value) begin
+      seen_in[resets_reached] <= 1'b1;
+    end
+  end
+
+  assign seen_before = seen_in[0];
+  assign seen_after = |seen_in[4:1];
+
+  int cut_count = 0;
+  int cut_errors = 0;
+  int cut_faults = 0;
+  real worst_late = 0.0;
+  real worst_late_double = 0.0;
+  real worst_window = 0.0;
+
+  // pclk cycles after a core reset in which the bridge may still see it:
+  // eight for a reset less than eight cycles behind the one before
+  function automatic real window_cycles(input int k, input real period);
+    return (k > 0 && reset_begin[k] <= reset_end[k - 1] + 8.0 * period) ? 8.0 : 4.0;
+  endfunction
+
+  // Both resets for a few pclk cycles: the way back after a fault, so that the
+  // next cut starts clean.
+  task automatic limits_recover(input real period);
+    #0.3;
+    presetn = 1'b0;
+    rst_n = 1'b0;
+    #(3.0 * period);
+    presetn = 1'b1;
+    rst_n = 1'b1;
+    #(200.0 + 10.0 * period);
+  endtask
+
+  // One access with a core reset from an rst_n pulse of the given length,
+  // delay ns after a rising pclk edge; the access's setup phase starts six
+  // periods and 1 ns after that edge.
+  task automatic cut_access(input bit write, input int box, input real delay, input real pulse,
+                            input logic [29:0] old_value, input logic [29:0] new_value,
+                            input real period, input string what, input real second = -1.0);
+    logic [31:0] rdata;
+    bit          slverr;
+    bit          done;
+    bit          overlap;
+    int          failures_before;
+    string       where;
+    realtime     first_fall;
+    realtime     cut_setup;
+    realtime     cut_ready;
+    realtime     next_setup;
+    realtime     next_ready;
+    logic [31:0] next_rdata;
+    bit          next_slverr;
+    bit          next_done;
+    int          first;
+    bit          last_seen;
+    bit          in_window;
+    failures_before = failures;
+    write_ok(box_addr(box, 2), {2'b0, old_value});
+    read_check(box_addr(box, 2), {2'b0, old_value});
+    watch_box = box;
+    watch_value = new_value;
+    @(posedge pclk);
+    watch_on = 1;
+    fork
+      begin
+        repeat (5) @(posedge pclk);
+        apb_access(write, box_addr(box, 2), {2'b11, new_value}, rdata, slverr, done);
+        cut_setup = setup_time;
+        cut_ready = ready_time;
+        // straight after it, back to back
+        if (done) begin
+          apb_access(1, box_addr(box, 3), 32'h0000_0F0F, next_rdata, next_slverr, next_done);
+          next_setup = setup_time;
+          next_ready = ready_time;
+        end
+        setup_time = cut_setup;
+        ready_time = cut_ready;
+      end
+      begin
+        #(delay);
+        rst_n = 1'b0;
+        #(pulse);
+        rst_n = 1'b1;
+        first_fall = rst_fall;
+        if (second >= 0.0) begin
+          #(second);
+          rst_n = 1'b0;
+          #(pulse);
+          rst_n = 1'b1;
+        end
+      end
+    join
+    #(200.0 + 10.0 * period);
+    where = $sformatf("%s %s cut %0.2f ns after the edge (pulse %0.2f ns, second %0.2f ns later, setup at %0.1f, PREADY at %0.1f, rst_n fell at %0.1f, core reset left the registers at %0.1f)",
+                      what, write ? "write" : "read", delay, pulse, second, setup_time, ready_time, first_fall, regs_rise);
+    // the first core reset that the access overlaps, from its setup phase to
+    // its PREADY, if any
+    first = -1;
+    for (int k = resets_reached - 1; k >= 0; k--)
+      if (setup_time <= reset_end[k] && ready_time >= reset_begin[k])
+        first = k;
+    overlap = first >= 0;
+    // The bridge may still see a core reset for four periods after it ends,
+    // eight after a reset close behind another, and end an access that
+    // begins in that time with PSLVERR.
+    in_window = 0;
+    for (int k = 0; k < resets_reached; k++)
+      if (setup_time > reset_end[k] && setup_time <= reset_end[k] + window_cycles(k, period) * period)
+        in_window = 1;
+    where = {where, $sformatf(", %0d resets, first overlapped %0d, landed in phases %b", resets_reached, first, seen_in)};
+    cut_count++;
+    if (resets_reached == 0) begin
+      fail($sformatf("%s: no core reset reached the register file", where));
+    end else if (!done) begin
+      fail($sformatf("%s: the access did not end", where));
+    end else if (write) begin
+      cut_errors += slverr;
+      if (slverr && overlap && (seen_in >> (first + 1)) != 0)
+        fail($sformatf("%s: ended with PSLVERR, landed after the core reset", where));
+      if (slverr && !overlap && !in_window)
+        fail($sformatf("%s: ended with PSLVERR, overlapping no core reset nor its window", where));
+      if (!slverr && overlap && (!seen_in[first] || (seen_in >> (first + 1)) != 0))
+        fail($sformatf("%s: ended with OKAY, not completed before the core reset", where));
+      if (!slverr && !overlap && seen_in == '0)
+        fail($sformatf("%s: ended with OKAY and never landed", where));
+    end else begin
+      cut_errors += slverr;
+      if (slverr && !overlap && !in_window)
+        fail($sformatf("%s: ended with PSLVERR, overlapping no core reset nor its window", where));
+      if (!slverr && overlap && rdata !== (first == 0 ? {2'b0, old_value} : 32'h0))
+        fail($sformatf("%s: ended with OKAY and %h, not the value before the core reset", where, rdata));
+      if (!slverr && !overlap && rdata !== {2'b0, old_value} && rdata !== 32'h0)
+        fail($sformatf("%s: ended with OKAY and %h", where, rdata));
+    end
+    // With pclk running, an access that a core reset cuts ends within four
+    // pclk cycles of the reset's start, or of its setup phase if later; six
+    // if the reset began less than three cycles after an earlier one ended,
+    // whose copy must first fall. PREADY is seen half a period after its edge.
+    if (done && slverr && overlap) begin
+      real bound;
+      bound = (first > 0 && reset_begin[first] <= reset_end[first - 1] + 8.0 * period)
+              ? 6.0 : 4.0;
+      if ((ready_time - 0.5 * period - (setup_time > reset_begin[first] ? setup_time : reset_begin[first])) / period
+          > (bound > 4.0 ? worst_late_double : worst_late))
+        if (bound > 4.0)
+          worst_late_double = (ready_time - 0.5 * period - (setup_time > reset_begin[first] ? setup_time
+                               : reset_begin[first])) / period;
+        else
+          worst_late = (ready_time - 0.5 * period - (setup_time > reset_begin[first] ? setup_time
+                        : reset_begin[first])) / period;
+      if (ready_time - 0.5 * period > (setup_time > reset_begin[first] ? setup_time : reset_begin[first])
+                                      + bound * period + 3.0 * CLK_PERIOD)
+        fail($sformatf("%s: PSLVERR came %0.1f ns after the core reset began", where,
+                       ready_time - reset_begin[first]));
+    end
+    // the access behind it ends, with PSLVERR only inside a reset's window
+    if (done) begin
+      bit next_window;
+      next_window = 0;
+      for (int k = 0; k < resets_reached; k++)
+        if (next_setup <= reset_end[k] + window_cycles(k, period) * period && next_ready >= reset_begin[k])
+          next_window = 1;
+      // the latest setup after the end of the last reset that began before it
+      for (int k = resets_reached - 1; k >= 0; k--)
+        if (reset_begin[k] <= next_setup) begin
+          if (next_slverr && next_setup > reset_end[k] && (next_setup - reset_end[k]) / period > worst_window)
+            worst_window = (next_setup - reset_end[k]) / period;
+          break;
+        end
+      if (!next_done)
+        fail($sformatf("%s: the access behind it did not end", where));
+      else if (next_slverr && !next_window)
+        fail($sformatf("%s: the access behind it, set up at %0.1f, ended with PSLVERR outside every reset's window",
+                       where, next_setup));
+    end
+    last_seen = seen_in[resets_reached];
+    watch_on = 0;
+    if (failures == failures_before) begin
+      // the register holds what the resets and the access left
+      read_check(box_addr(box, 2), (write && last_seen) ? {2'b0, new_value} : 32'h0);
+      write_ok(box_addr(box, 2), 32'h0);
+    end
+    if (failures != failures_before) begin
+      cut_faults++;
+      limits_recover(period);
+    end
+  endtask
+
+  // The shortest core reset over every phase of a read and of a write: 56
+  // steps of a quarter period from six periods before the setup phase, so
+  // from a reset that ends before the access, through every clock of it, to
+  // one after its PREADY, the clk phase moved by an eighth of a clk period at
+  // each step; then random cuts with random pulses.
+  task automatic limits_cuts(input real period);
+    int faults_before;
+    $display("test core resets cut into accesses at %0.1f ns", period);
+    for (int write = 0; write < 2; write++) begin
+      faults_before = cut_faults;
+      cut_errors = 0;
+      cut_count = 0;
+      for (int step = 0; step < 56; step++) begin
+        real delay;
+        delay = 0.25 * period * step + (step % 8) * CLK_PERIOD / 8.0 + 0.05;
+        cut_access(write, step % 18, delay, 0.5 * CLK_PERIOD, 30'h0A5A_0000 + 30'(step),
+                   30'h1234_0000 + 30'(step), period, "swept");
+      end
+      $display("  %s: %0d of %0d swept cuts ended with PSLVERR, %0d faults", write ? "writes" : "reads",
+               cut_errors, cut_count, cut_faults - faults_before);
+    end
+    faults_before = cut_faults;
+    cut_errors = 0;
+    cut_count = 0;
+    for (int i = 0; i < 32; i++) begin
+      real delay;
+      real pulse;
+      delay = 14.0 * period * real'($urandom_range(0, 99999)) / 100000.0;
+      pulse = CLK_PERIOD * (0.1 + 3.0 * real'($urandom_range(0, 999)) / 1000.0);
+      cut_access(i % 2, (5 * i) % 18, delay, pulse, 30'h2B00_0000 + 30'($urandom_range(0, 65535)),
+                 30'h3C00_0000 + 30'(i), period, "random");
+    end
+    $display("  random: %0d of %0d cuts ended with PSLVERR, %0d faults", cut_errors, cut_count,
+             cut_faults - faults_before);
+
+    // Two shortest core resets, the second from the end of the first to six
+    // periods later, so that it falls into every step of the handshake that
+    // brings the first to the APB side and back; the first is swept over the
+    // access too.
+    faults_before = cut_faults;
+    cut_errors = 0;
+    cut_count = 0;
+    for (int i = 0; i < 48; i++) begin
+      real delay;
+      real gap;
+      delay = 2.0 * period + 0.5 * period * (i % 12) + 0.037 * i;
+      gap = 38.0 * CLK_PERIOD + 0.125 * period * i;
+      cut_access(i % 2, (7 * i) % 18, delay, 0.5 * CLK_PERIOD, 30'h0D00_0000 + 30'(i), 30'h0E00_0000 + 30'(i),
+                 period, "double", gap);
+    end
+    for (int i = 0; i < 24; i++) begin
+      real delay;
+      real gap;
+      delay = 14.0 * period * real'($urandom_range(0, 99999)) / 100000.0;
+      gap = 38.0 * CLK_PERIOD + 6.0 * period * real'($urandom_range(0, 99999)) / 100000.0;
+      cut_access(i % 2, (11 * i) % 18, delay, 0.5 * CLK_PERIOD, 30'h0F00_0000 + 30'(i), 30'h1100_0000 + 30'(i),
+                 period, "double random", gap);
+    end
+    $display("  double: %0d of %0d cuts ended with PSLVERR, %0d faults", cut_errors, cut_count,
+             cut_faults - faults_before);
+  endtask
+
+  // An access while rst_n is held low must end with PSLVERR within a few
+  // periods and leave nothing behind.
+  task automatic access_in_reset(input bit write, input int box, input real period, input string what);
+    logic [31:0] rdata;
+    bit          slverr;
+    bit          done;
+    realtime     began;
+    began = $realtime;
+    apb_access(write, box_addr(box, 2), 32'h0000_0BAD, rdata, slverr, done);
+    if (!done || !slverr || rdata !== '0)
+      fail($sformatf("%s: access in core reset: done %b PSLVERR %b data %h", what, done, slverr, rdata));
+    else if ($realtime - began > 8.0 * period)
+      fail($sformatf("%s: access in core reset took %0.1f ns", what, $realtime - began));
+  endtask
+
+  // rst_n and presetn in either order, and each held while the other is free
+  task automatic limits_reset_order(input real period);
+    logic [31:0] rdata;
+    bit          slverr;
+    bit          done;
+    realtime     released;
+    $display("test reset order at %0.1f ns", period);
+    for (int order = 0; order < 4; order++) begin
+      int failures_before;
+      failures_before = failures;
+      write_ok(box_addr(7, 2), 32'h0000_7700 + order);
+      #2.2;
+      rst_n = 1'b0;
+      presetn = 1'b0;
+      #(3.0 * period);
+      case (order)
+        0: begin
+          // presetn first, rst_n held: every access ends with PSLVERR
+          presetn = 1'b1;
+          #(3.0 * period);
+          for (int i = 0; i < 4; i++)
+            access_in_reset(i % 2, 7, period, "presetn released, rst_n held");
+          rst_n = 1'b1;
+          released = $realtime;
+        end
+        1: begin
+          // rst_n first, presetn held: the core leaves reset without the APB side
+          rst_n = 1'b1;
+          released = $realtime;
+          #(20.0 * period);
+          presetn = 1'b1;
+        end
+        2: begin
+          presetn = 1'b1;
+          rst_n = 1'b1;
+          released = $realtime;
+        end
+        default: begin
+          // presetn held low over shortest core resets, then released
+          rst_n = 1'b1;
+          for (int i = 0; i < 3; i++) begin
+            #(4.0 * period + 13.1 * i);
+            rst_n = 1'b0;
+            #(0.5 * CLK_PERIOD);
+            rst_n = 1'b1;
+          end
+          released = $realtime;
+          #(100.0);
+          presetn = 1'b1;
+        end
+      endcase
+      // the core leaves reset 42 or 43 clocks after rst_n, whatever presetn does
+      for (int c = 0; c < 46 && regs_rst_n !== 1'b1; c++)
+        @(posedge clk);
+      if (regs_rst_n !== 1'b1 || slice_rst_n !== 8'hFF)
+        fail($sformatf("order %0d: core still in reset %0.1f ns after rst_n rose", order, $realtime - released));
+      apb_access(0, box_addr(7, 2), 0, rdata, slverr, done);
+      if (!done || (!slverr && rdata !== 32'h0))
+        fail($sformatf("order %0d: first read after both resets: %h done %b PSLVERR %b", order, rdata, done, slverr));
+      #(200.0 + 10.0 * period);
+      read_check(box_addr(7, 2), 32'h0);
+      write_ok(box_addr(7, 2), 32'h0000_0707);
+      read_check(box_addr(7, 2), 32'h0000_0707);
+      write_ok(box_addr(7, 2), 32'h0);
+      if (failures != failures_before)
+        limits_recover(period);
+    end
+  endtask
+
+  // pclk stopped during a core reset, then started again: the core leaves
+  // reset without it, and the access that the stop cut ends with PSLVERR or
+  // completed before the reset, never landing behind it.
+  task automatic limits_pclk_stop(input real period);
+    $display("test pclk stopped during a core reset at %0.1f ns", period);
+    // idle, pclk stopped high and low, shortest and long core resets
+    for (int i = 0; i < 4; i++) begin
+      logic [31:0] rdata;
+      bit          slverr;
+      bit          done;
+      int          failures_before;
+      failures_before = failures;
+      write_ok(box_addr(8, 2), 32'h0000_8800 + i);
+      if (i % 2)
+        @(negedge pclk);
+      else
+        @(posedge pclk);
+      #(0.25 * period);
+      pclk_run = 1'b0;
+      #20.3;
+      rst_n = 1'b0;
+      #((i < 2) ? 0.5 * CLK_PERIOD : 300.0);
+      rst_n = 1'b1;
+      #(45.0 * CLK_PERIOD);
+      if (regs_rst_n !== 1'b1 || slice_rst_n !== 8'hFF)
+        fail($sformatf("pclk stopped %0d: core still in reset", i));
+      #300.0;
+      pclk_run = 1'b1;
+      apb_access(0, box_addr(8, 2), 0, rdata, slverr, done);
+      if (!done || (!slverr && rdata !== 32'h0))
+        fail($sformatf("pclk stopped %0d: first read: %h done %b PSLVERR %b", i, rdata, done, slverr));
+      #(200.0 + 10.0 * period);
+      read_check(box_addr(8, 2), 32'h0);
+      if (failures != failures_before)
+        limits_recover(period);
+    end
+    // a write cut by the stop: before the request, with it, with the acknowledge
+    for (int i = 0; i < 6; i++) begin
+      logic [31:0] rdata;
+      bit          slverr;
+      bit          done;
+      int          failures_before;
+      failures_before = failures;
+      write_ok(box_addr(9, 2), 32'h0000_9900 + i);
+      watch_box = 9;
+      watch_value = 30'h0000_99A0 + 30'(i);
+      watch_on = 1;
+      fork
+        apb_access(1, box_addr(9, 2), {2'b0, 30'h0000_99A0 + 30'(i)}, rdata, slverr, done);
+        begin
+          case (i)
+            0, 1: wait (apb_psel === 1'b1);
+            2, 3: wait (bridge_req === 1'b1);
+            default: wait (bridge_ack === 1'b1);
+          endcase
+          #(i % 2 ? 0.6 * period : 0.1);
+          pclk_run = 1'b0;
+          #17.7;
+          rst_n = 1'b0;
+          #((i % 2) ? 0.5 * CLK_PERIOD : 250.0);
+          rst_n = 1'b1;
+          #(45.0 * CLK_PERIOD);
+          if (regs_rst_n !== 1'b1)
+            fail($sformatf("write stopped %0d: core still in reset", i));
+          #300.0;
+          pclk_run = 1'b1;
+        end
+      join
+      #(200.0 + 10.0 * period);
+      if (!done)
+        fail($sformatf("write stopped %0d: the access did not end", i));
+      else if (slverr && seen_after)
+        fail($sformatf("write stopped %0d: ended with PSLVERR, landed after the core reset", i));
+      else if (!slverr && !seen_before)
+        fail($sformatf("write stopped %0d: ended with OKAY, not completed before the core reset", i));
+      watch_on = 0;
+      read_check(box_addr(9, 2), (!slverr && seen_after) ? 32'h0000_99A0 + i : 32'h0);
+      write_ok(box_addr(9, 2), 32'h0);
+      if (failures != failures_before)
+        limits_recover(period);
+    end
+  endtask
+
+  // After the shortest core reset, an access set up at each pclk edge from the
+  // rise of the reset level on the APB side until well after it has fallen,
+  // so that some set-up phase sees the level and its access phase does not:
+  // each access that saw the level must end with PSLVERR (the model above)
+  // and leave the register as the reset left it, the others end with OKAY
+  // and their effect.
+  task automatic limits_level_fall(input real period);
+    logic [31:0] rdata;
+    bit          slverr;
+    bit          done;
+    logic [31:0] check_data;
+    bit          check_slverr;
+    bit          check_done;
+    logic [29:0] value;
+    int          box;
+    int          errors;
+    int          fallen;
+    int          failures_before;
+    $display("test accesses set up while the reset level falls at %0.1f ns", period);
+    errors = 0;
+    fallen = 0;
+    failures_before = failures;
+    for (int k = 0; k < 12; k++) begin
+      for (int write = 0; write < 2; write++) begin
+        // a broken bridge can hang every access, for 2,000 pclk cycles each
+        if (failures > failures_before + 1)
+          continue;
+        box = (k + 9 * write) % 18;
+        value = 30'h0600_0000 + 30'(16 * k + write);
+        write_ok(box_addr(box, 2), {2'b0, value});
+        @(posedge pclk);
+        #0.2;
+        rst_n = 1'b0;
+        #(0.5 * CLK_PERIOD);
+        rst_n = 1'b1;
+        // release 1.0's level can miss a short reset altogether
+        fork : wait_level
+          @(posedge apb_core_reset);
+          #(20.0 * period);
+        join_any
+        disable wait_level;
+        if (apb_core_reset !== 1'b1)
+          fail($sformatf("level fall, %0d edges: the core reset did not reach the APB side within 20 cycles", k));
+        repeat (k) @(posedge pclk);
+        apb_access(write, box_addr(box, 2), {2'b0, ~value}, rdata, slverr, done);
+        if (!done)
+          fail($sformatf("level fall, %0d edges: access did not end", k));
+        errors += slverr;
+        fallen += slverr && !level_up_at_ready;
+        settle();
+        apb_access(0, box_addr(box, 2), 0, check_data, check_slverr, check_done);
+        if (!check_done || check_slverr)
+          fail($sformatf("level fall, %0d edges: read back: done %b PSLVERR %b", k, check_done, check_slverr));
+        else if (check_data !== ((write && !slverr) ? {2'b0, ~value} : 32'h0))
+          fail($sformatf("level fall, %0d edges: %s ended with PSLVERR %b, register reads %h",
+                         k, write ? "write" : "read", slverr, check_data));
+        if (!write && !slverr && rdata !== 32'h0)
+          fail($sformatf("level fall, %0d edges: read after the reset gave %h", k, rdata));
+      end
+    end
+    $display("  %0d of 24 ended with PSLVERR, %0d of them after the level had fallen", errors, fallen);
+  endtask
+
+  task automatic test_limits();
+    real period;
+    period = 10.0;
+    void'($value$plusargs("pclk_ns=%f", period));
+    @(posedge pclk);
+    pclk_half = period / 2.0;
+    #(3.0 * period);
+    read_check(ADDR_ID, 32'h4F53_4401);
+    limits_cuts(period);
+    limits_level_fall(period);
+    limits_reset_order(period);
+    limits_pclk_stop(period);
+    read_check(ADDR_ID, 32'h4F53_4401);
+    $display("limits at %0.1f ns: PSLVERR at most %0.2f cycles after a reset (%0.2f close behind another), accesses with PSLVERR set up at most %0.2f cycles after a reset ended",
+             period, worst_late, worst_late_double, worst_window);
+    $display("limits at %0.1f ns: %0d failures", period, failures);
+  endtask
+
   initial begin
     int seed;
+    string test_name;
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     void'($urandom(seed));
@@ -787,6 +1404,9 @@
     #17.3;
     rst_n = 1'b1;
     settle();
+    if ($value$plusargs("test=%s", test_name) && test_name == "limits") begin
+      test_limits();
+    end else begin
     test_registers();
     test_error_flags();
     test_lane_cycles();
@@ -800,6 +1420,7 @@
     test_slow_core_clock(5.0);
     test_slow_core_clock(12.5);
     read_check(ADDR_ID, 32'h4F53_4401);
+    end
     if (failures == 0)
       $display("BENCH PASS");
     else
@@ -808,7 +1429,10 @@
   end
 
   initial begin
-    #2000000;
+    real watchdog_ns;
+    watchdog_ns = 2000000.0;
+    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
+    #(watchdog_ns);
     $display("BENCH FAIL: watchdog");
     $finish;
   end
