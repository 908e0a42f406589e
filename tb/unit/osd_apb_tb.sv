`timescale 1ns/1ps

// APB bridge, register file and reset control on asynchronous clocks.
module osd_apb_tb;

  localparam real CLK_HALF = 0.4444;
  localparam real CLK_PERIOD = 0.8888;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ERROR = 12'h008;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  int   failures = 0;

  real clk_half = CLK_HALF;

  always #(clk_half) clk = ~clk;

  real pclk_half = 5.0;
  bit  pclk_run = 1'b1;

  // pclk_run = 0 holds pclk at its level until it is set again
  initial begin
    #1.37;
    forever begin
      #(pclk_half);
      if (pclk_run)
        pclk = ~pclk;
    end
  end

  // device under test
  logic        intake_rst_n;
  logic        xbar_rst_n;
  logic        regs_rst_n;
  logic        compositor_rst_n;
  logic [7:0]  slice_rst_n;
  logic        apb_rst_n;
  logic        apb_core_reset;
  logic        bridge_hold;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        bridge_req;
  logic        bridge_write;
  logic [9:0]  bridge_word;
  logic [29:0] bridge_wdata;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;
  logic [7:0]  lane_busy = '0;
  logic [7:0]  lane_overflow = '0;
  logic [7:0]  lane_error = '0;
  logic [7:0]  label_start = '0;
  logic [31:0] label_age = '0;
  logic [7:0]  label_done = '0;
  logic        drop_no_lane = 1'b0;
  logic        drop_stray = 1'b0;
  logic        drop_bad_box = 1'b0;
  logic [17:0][12:0] box_x;
  logic [17:0][12:0] box_y;
  logic [17:0]       box_enable;
  logic [17:0]       box_opaque;
  logic [17:0][3:0]  box_window;
  logic [17:0][29:0] box_glyph;
  logic [17:0][29:0] box_panel;

  osd_reset_ctrl u_reset_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .intake_rst_n    (intake_rst_n),
    .xbar_rst_n      (xbar_rst_n),
    .regs_rst_n      (regs_rst_n),
    .compositor_rst_n(compositor_rst_n),
    .slice_rst_n     (slice_rst_n),
    .apb_rst_n       (apb_rst_n),
`ifndef OSD_RELEASE_1_0
    .bridge_hold     (bridge_hold),
`endif
    .apb_core_reset  (apb_core_reset)
  );

  osd_apb_bridge u_apb_bridge (
    .pclk       (pclk),
    .rst_n      (apb_rst_n),
    .core_reset (apb_core_reset),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .req        (bridge_req),
    .write      (bridge_write),
    .word       (bridge_word),
    .wdata      (bridge_wdata),
    .ack        (bridge_ack),
    .rdata      (bridge_rdata)
  );

  osd_regs u_regs (
    .clk          (clk),
    .rst_n        (regs_rst_n),
    .scan_en      (1'b0),
`ifndef OSD_RELEASE_1_0
    .bridge_hold  (bridge_hold),
`endif
    .bridge_req   (bridge_req),
    .bridge_write (bridge_write),
    .bridge_word  (bridge_word),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .bridge_rdata (bridge_rdata),
    .lane_busy    (lane_busy),
    .lane_overflow(lane_overflow),
    .lane_error   (lane_error),
    .label_start  (label_start),
    .label_age    (label_age),
    .label_done   (label_done),
    .drop_no_lane (drop_no_lane),
    .drop_stray   (drop_stray),
    .drop_bad_box (drop_bad_box),
    .box_x        (box_x),
    .box_y        (box_y),
    .box_enable   (box_enable),
    .box_opaque   (box_opaque),
    .box_window   (box_window),
    .box_glyph    (box_glyph),
    .box_panel    (box_panel)
  );

  task automatic fail(input string message);
    failures++;
    $error("%0t: %s", $realtime, message);
  endtask

  // protocol checks
  // PRDATA and PSLVERR are zero outside the PREADY clock, PREADY is low
  // while presetn is, and every unit reset register follows the same level.
  int presetn_edges = 0;

  always @(negedge pclk) begin
    if (!apb_pready && (apb_prdata !== '0 || apb_pslverr !== 1'b0))
      fail("PRDATA or PSLVERR set without PREADY");
    if (presetn_edges >= 1 && apb_pready !== 1'b0)
      fail("PREADY high in presetn");
  end

  always @(posedge pclk)
    presetn_edges <= presetn ? 0 : presetn_edges + 1;

  always @(posedge clk) begin
    if (intake_rst_n !== regs_rst_n || xbar_rst_n !== regs_rst_n || compositor_rst_n !== regs_rst_n
        || slice_rst_n !== {8{regs_rst_n}})
      fail("unit reset registers disagree");
  end

  // core reset length: at least 40 clocks after rst_n rises. An rst_n pulse
  // that falls less than three clocks before the unit registers leave an
  // earlier reset has not reached them yet; they go back into reset a clock
  // later.
  realtime rst_rise = -1.0;
  realtime last_rst_fall = -1.0;

  always @(posedge rst_n)
    rst_rise = $realtime;

  always @(negedge rst_n)
    last_rst_fall = $realtime;

  always @(posedge regs_rst_n) begin
    if (rst_rise >= 0.0 && $realtime - rst_rise < 41.5 * CLK_PERIOD
        && $realtime - last_rst_fall >= 2.5 * CLK_PERIOD)
      fail($sformatf("core reset released %0.1f ns after rst_n", $realtime - rst_rise));
    if (rst_rise >= 0.0 && $realtime - last_rst_fall < 2.5 * CLK_PERIOD) begin
      repeat (3) @(posedge clk);
      if (regs_rst_n !== 1'b0)
        fail("unit registers left reset as rst_n fell and did not go back");
    end
  end

  // interrupted writes
  // Once the core reset has reached the register file, note whether the
  // interrupted write shows up later. It may only do so when the access
  // ended without PSLVERR, which means it was served after the reset.
  bit guard_armed = 0;
  bit guard_on = 0;
  bit landed_after = 0;
  int guard_box = 0;

  always @(posedge clk) begin
    if (guard_armed && !regs_rst_n)
      guard_on <= 1;
    if (!guard_armed)
      guard_on <= 0;
    if (guard_on && regs_rst_n && box_glyph[guard_box] !== '0)
      landed_after <= 1;
  end

  task automatic check_interrupted(input int box, input logic [31:0] value, input bit slverr, input bit done);
    if (!done)
      fail("write interrupted by a core reset did not complete");
    if (!guard_on)
      fail("core reset never reached the register file");
    if (slverr && landed_after)
      fail($sformatf("write to box %0d ended with PSLVERR but landed after the core reset", box));
    read_check(box_addr(box, 2), landed_after ? value & 32'h3FFF_FFFF : 32'h0);
    guard_armed = 0;
    landed_after = 0;
    @(posedge clk);
    @(posedge clk);
  endtask

  // APB master
  // The master gives up an access, as a master in reset would, as soon as
  // presetn is low.
  int presetn_falls = 0;
  realtime access_end = -1.0;
  realtime setup_time = -1.0;
  realtime ready_time = -1.0;

  always @(negedge presetn) begin
    presetn_falls++;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit done);
    int waited;
    int falls;
    done = 0;
    slverr = 0;
    rdata = '0;
    // back-to-back when called straight after the previous access
    if ($realtime != access_end) begin
      @(posedge pclk);
      #1;
    end
    if (!presetn)
      return;
    falls = presetn_falls;
    setup_time = $realtime;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    if (presetn_falls != falls)
      return;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if (presetn_falls != falls)
        return;
      if (apb_pready) begin
        ready_time = $realtime;
        rdata = apb_prdata;
        slverr = apb_pslverr;
        @(posedge pclk);
        done = presetn_falls == falls && presetn;
        break;
      end
      waited++;
      if (waited > 2000) begin
        fail($sformatf("access to %h hung", addr));
        break;
      end
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    access_end = $realtime;
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit done;
    apb_access(1, addr, data, rdata, slverr, done);
    if (!done || slverr)
      fail($sformatf("write %h to %h: done %b, PSLVERR %b", data, addr, done, slverr));
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    bit slverr;
    bit done;
    apb_access(0, addr, 0, rdata, slverr, done);
    if (!done || slverr || rdata !== expected)
      fail($sformatf("read %h: %h (done %b, PSLVERR %b), expected %h", addr, rdata, done, slverr, expected));
  endtask

  task automatic core_clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic logic [11:0] box_addr(input int box, input int field);
    return 12'(12'h100 + 16 * box + 4 * field);
  endfunction

  // core reset that has settled on both sides
  task automatic settle();
    #150;
  endtask

  // tests
  task automatic test_registers();
    logic [31:0] pos [18];
    logic [31:0] ctrl [18];
    logic [31:0] glyph [18];
    logic [31:0] panel [18];
    $display("test register map");
    read_check(ADDR_ID, 32'h4F53_4401);
    lane_busy = 8'hA5;
    read_check(ADDR_STATUS, 32'h0000_00A5);
    lane_busy = 8'h00;
    read_check(ADDR_STATUS, 32'h0);
    read_check(ADDR_ERROR, 32'h0);
    for (int b = 0; b < 18; b++)
      for (int f = 0; f < 4; f++)
        read_check(box_addr(b, f), 32'h0);
    for (int b = 0; b < 18; b++) begin
      pos[b] = $urandom;
      ctrl[b] = $urandom;
      glyph[b] = $urandom;
      panel[b] = $urandom;
      write_ok(box_addr(b, 0), pos[b]);
      write_ok(box_addr(b, 1), ctrl[b]);
      write_ok(box_addr(b, 2), glyph[b]);
      write_ok(box_addr(b, 3), panel[b]);
    end
    for (int b = 0; b < 18; b++) begin
      read_check(box_addr(b, 0), pos[b] & 32'h1FFF_1FFF);
      read_check(box_addr(b, 1), ctrl[b] & 32'h0000_00F3);
      read_check(box_addr(b, 2), glyph[b] & 32'h3FFF_FFFF);
      read_check(box_addr(b, 3), panel[b] & 32'h3FFF_FFFF);
      if (box_x[b] !== pos[b][12:0] || box_y[b] !== pos[b][28:16] || box_enable[b] !== ctrl[b][0]
          || box_opaque[b] !== ctrl[b][1] || box_window[b] !== ctrl[b][7:4]
          || box_glyph[b] !== glyph[b][29:0] || box_panel[b] !== panel[b][29:0])
        fail($sformatf("box %0d outputs differ from its registers", b));
    end

    // unmapped and read-only words
    write_ok(12'h300, 32'hFFFF_FFFF);
    write_ok(12'h220, 32'hFFFF_FFFF);
    write_ok(12'h0FC, 32'hFFFF_FFFF);
    write_ok(ADDR_ID, 32'h0);
    write_ok(ADDR_STATUS, 32'hFF);
    write_ok(12'h040, 32'h1234);
    read_check(12'h300, 32'h0);
    read_check(12'h220, 32'h0);
    read_check(12'h0FC, 32'h0);
    read_check(12'h00C, 32'h0);
    read_check(12'h060, 32'h0);
    read_check(12'hFFC, 32'h0);
    read_check(ADDR_ID, 32'h4F53_4401);
    read_check(12'h040, 32'h0);
    read_check(box_addr(17, 3), panel[17] & 32'h3FFF_FFFF);
    read_check(box_addr(0, 0), pos[0] & 32'h1FFF_1FFF);
    // byte offsets within a word select the word
    read_check(12'h103, pos[0] & 32'h1FFF_1FFF);
  endtask

  task automatic pulse_events(input logic [7:0] errors, input logic [7:0] overflows, input logic [2:0] drops);
    @(negedge clk);
    lane_error = errors;
    lane_overflow = overflows;
    {drop_bad_box, drop_stray, drop_no_lane} = drops;
    @(negedge clk);
    lane_error = '0;
    lane_overflow = '0;
    {drop_bad_box, drop_stray, drop_no_lane} = '0;
  endtask

  task automatic test_error_flags();
    logic [31:0] flags;
    $display("test ERROR flags");
    pulse_events(8'h12, 8'h00, 3'b000);
    pulse_events(8'h01, 8'h80, 3'b001);
    pulse_events(8'h00, 8'h03, 3'b100);
    flags = 32'h0005_8313;
    read_check(ADDR_ERROR, flags);
    read_check(ADDR_ERROR, flags);
    write_ok(ADDR_ERROR, 32'h0000_0102);
    flags = flags & ~32'h0000_0102;
    read_check(ADDR_ERROR, flags);
    pulse_events(8'h00, 8'h00, 3'b010);
    flags = flags | 32'h0002_0000;
    read_check(ADDR_ERROR, flags);
    write_ok(ADDR_ERROR, 32'h0000_0000);
    read_check(ADDR_ERROR, flags);
    write_ok(ADDR_ERROR, 32'hFFFF_FFFF);
    read_check(ADDR_ERROR, 32'h0);

    // an event in the clock of the clear survives it
    pulse_events(8'h08, 8'h00, 3'b000);
    fork
      write_ok(ADDR_ERROR, 32'h0000_0008);
      begin
        wait (bridge_req);
        forever begin
          @(negedge clk);
          if (bridge_ack)
            break;
          lane_error = 8'h08;
        end
        lane_error = 8'h00;
      end
    join
    read_check(ADDR_ERROR, 32'h0000_0008);
    write_ok(ADDR_ERROR, 32'h0000_0008);
    read_check(ADDR_ERROR, 32'h0);
  endtask

  // One label on a lane: start event with an age, busy after a delay, busy
  // for some clocks (with an optional gap), done three clocks after the fall.
  task automatic run_label(input int lane, input logic [31:0] age, input int delay, input int busy_clocks,
                           input int gap, output logic [31:0] expected);
    longint total;
    @(negedge clk);
    label_start[lane] = 1'b1;
    label_age = age;
    @(negedge clk);
    label_start[lane] = 1'b0;
    label_age = 'x;
    core_clocks(delay);
    @(negedge clk);
    lane_busy[lane] = 1'b1;
    core_clocks(busy_clocks);
    if (gap > 0) begin
      @(negedge clk);
      lane_busy[lane] = 1'b0;
      core_clocks(gap);
      @(negedge clk);
      lane_busy[lane] = 1'b1;
      core_clocks(busy_clocks);
    end
    @(negedge clk);
    lane_busy[lane] = 1'b0;
    core_clocks(2);
    @(negedge clk);
    label_done[lane] = 1'b1;
    @(negedge clk);
    label_done[lane] = 1'b0;
    total = longint'(age) + 2 + delay + busy_clocks + ((gap > 0) ? busy_clocks : 0);
    expected = (total > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(total);
  endtask

  task automatic test_lane_cycles();
    logic [31:0] expected [8];
    logic [31:0] next;
    $display("test LANE_CYCLES");
    for (int l = 0; l < 8; l++)
      read_check(12'h040 + 12'(4 * l), 32'h0);
    for (int l = 0; l < 8; l++)
      run_label(l, 32'(l + 1), 3, 100 + 13 * l, 0, expected[l]);
    for (int l = 0; l < 8; l++)
      read_check(12'h040 + 12'(4 * l), expected[l]);
    run_label(2, 32'd500, 4, 60, 3, expected[2]);
    read_check(12'h048, expected[2]);
    run_label(5, 32'hFFFF_FFFD, 2, 50, 0, expected[5]);
    if (expected[5] !== 32'hFFFF_FFFF)
      fail("saturation case computed wrongly");
    read_check(12'h054, expected[5]);
    run_label(6, 32'hFFFF_FF00, 2, 300, 0, expected[6]);
    read_check(12'h058, 32'hFFFF_FFFF);

    // a label in progress leaves the last result readable
    fork
      run_label(0, 32'd7, 3, 3000, 0, next);
      begin
        core_clocks(200);
        read_check(12'h040, expected[0]);
      end
    join
    read_check(12'h040, next);
  endtask

  task automatic test_core_reset_errors();
    logic [31:0] rdata;
    bit slverr;
    bit done;
    $display("test PSLVERR during core reset");
    write_ok(box_addr(3, 2), 32'h0ABC_DEF0);
    #3.1;
    rst_n = 1'b0;
    #100;
    for (int i = 0; i < 6; i++) begin
      apb_access(i % 2, box_addr(3, 2), 32'h1111_1111, rdata, slverr, done);
      if (!done || !slverr || rdata !== '0)
        fail($sformatf("access during core reset: done %b PSLVERR %b data %h", done, slverr, rdata));
    end
    rst_n = 1'b1;

    // first access after the release still sees the stretched core reset
    apb_access(1, box_addr(3, 2), 32'h2222_2222, rdata, slverr, done);
    if (!done || !slverr)
      fail($sformatf("access right after rst_n release: done %b PSLVERR %b", done, slverr));
    settle();
    read_check(box_addr(3, 2), 32'h0);
    if (box_glyph[3] !== '0)
      fail("write during core reset took effect");
    write_ok(box_addr(3, 2), 32'h0000_0003);
    read_check(box_addr(3, 2), 32'h0000_0003);
  endtask

  // rst_n pulses of several lengths at many phases of a write
  task automatic test_reset_during_write();
    int lengths [3] = '{1, 20, 2000};
    $display("test rst_n pulses during a write");
    foreach (lengths[i]) begin
      int errors;
      errors = 0;
      for (int step = 0; step < 16; step++) begin
        logic [31:0] rdata;
        bit slverr;
        bit done;
        int box;
        real delay;
        box = (step + i) % 18;
        delay = 1.3 + 4.1 * step;
        fork
          apb_access(1, box_addr(box, 2), 32'h1234_5678 + step, rdata, slverr, done);
          begin
            #(delay);
            guard_box = box;
            guard_armed = 1;
            rst_n = 1'b0;
            #(lengths[i] * CLK_PERIOD);
            rst_n = 1'b1;
          end
        join
        errors += slverr;
        settle();
        check_interrupted(box, 32'h1234_5678 + step, slverr, done);
        write_ok(box_addr(box, 2), 32'h0000_0055);
        read_check(box_addr(box, 2), 32'h0000_0055);
        write_ok(box_addr(box, 2), 32'h0);
      end
      $display("  %0d clock pulse: %0d of 16 writes ended with PSLVERR", lengths[i], errors);
    end
  endtask

  // rst_n at many phases of a read: the read either ends with PSLVERR or
  // returns the value it read, never a value that the reset cleared
  task automatic test_reset_during_read();
    int errors;
    $display("test rst_n pulses during a read");
    errors = 0;
    for (int step = 0; step < 32; step++) begin
      logic [31:0] rdata;
      bit slverr;
      bit done;
      real delay;
      delay = 0.7 + 2.3 * step;
      fork
        apb_access(0, 12'h000, 32'h0, rdata, slverr, done);
        begin
          #(delay);
          rst_n = 1'b0;
          #(20 * CLK_PERIOD);
          rst_n = 1'b1;
        end
      join
      if (!done)
        fail($sformatf("read interrupted at %0.1f ns did not end", delay));
      else if (!slverr && rdata !== 32'h4F53_4401)
        fail($sformatf("read interrupted at %0.1f ns ended without PSLVERR with %h", delay, rdata));
      errors += slverr;
      settle();
      read_check(12'h000, 32'h4F53_4401);
    end
    $display("  %0d of 32 reads ended with PSLVERR", errors);
  endtask

  // presetn at many phases of a write, then an access in the first clock
  task automatic test_presetn_during_write();
    int landed;
    $display("test presetn during a write");
    landed = 0;
    for (int step = 0; step < 24; step++) begin
      logic [31:0] rdata;
      bit slverr;
      bit done;
      logic [11:0] addr;
      real delay;
      addr = box_addr(step % 18, 3);
      delay = 0.7 + 3.3 * step;
      write_ok(addr, 32'h0000_1111);
      fork
        apb_access(1, addr, 32'h0000_2222, rdata, slverr, done);
        begin
          #(delay);
          presetn = 1'b0;
          #(7.0 + 5.0 * (step % 4));
          presetn = 1'b1;
        end
      join
      apb_access(0, addr, 0, rdata, slverr, done);
      if (!done || slverr || (rdata !== 32'h0000_1111 && rdata !== 32'h0000_2222))
        fail($sformatf("read after presetn: %h (done %b, PSLVERR %b)", rdata, done, slverr));
      landed += rdata == 32'h0000_2222;
      write_ok(addr, 32'h0000_3333);
      read_check(addr, 32'h0000_3333);
    end
    $display("  %0d of 24 interrupted writes had landed", landed);
  endtask

  // both resets together, released in either order
  task automatic test_both_resets();
    logic [31:0] rdata;
    bit slverr;
    bit done;
    $display("test both resets");
    for (int order = 0; order < 4; order++) begin
      write_ok(box_addr(9, 0), 32'h0001_0001);
      #2.2;
      rst_n = 1'b0;
      presetn = 1'b0;
      #40;
      case (order)
        0: begin presetn = 1'b1; #30; rst_n = 1'b1; end
        1: begin rst_n = 1'b1; #30; presetn = 1'b1; end
        2: begin rst_n = 1'b1; #(CLK_PERIOD * 37); presetn = 1'b1; end
        default: begin presetn = 1'b1; rst_n = 1'b1; end
      endcase
      apb_access(0, box_addr(9, 0), 0, rdata, slverr, done);
      if (!done || rdata !== 32'h0)
        fail($sformatf("first read after both resets (order %0d): %h done %b", order, rdata, done));
      if ((order == 0 || order == 3) && !slverr)
        fail($sformatf("first read after both resets (order %0d) missed the core reset", order));
      settle();
      read_check(box_addr(9, 0), 32'h0);
      write_ok(box_addr(9, 0), 32'h0002_0002);
      read_check(box_addr(9, 0), 32'h0002_0002);
    end
  endtask

  // With a 40 ns APB clock and a 60-clock rst_n pulse the bridge sees the
  // core reset but often drops its request only after the core has left
  // reset, so the core must wait for req to fall before it takes another.
  int stale_requests = 0;

  always @(posedge regs_rst_n)
    stale_requests += bridge_req;

  task automatic test_slow_apb_clock();
    int errors;
    $display("test stale request after a short core reset");
    @(posedge pclk);
    pclk_half = 20.0;
    errors = 0;
    for (int step = 0; step < 12; step++) begin
      logic [31:0] rdata;
      bit slverr;
      bit done;
      fork
        apb_access(1, box_addr(11, 2), 32'h0000_0777, rdata, slverr, done);
        begin
          #(30.0 + 6.7 * step);
          guard_box = 11;
          guard_armed = 1;
          rst_n = 1'b0;
          #(60 * CLK_PERIOD);
          rst_n = 1'b1;
        end
      join
      errors += slverr;
      #600;
      check_interrupted(11, 32'h0000_0777, slverr, done);
      write_ok(box_addr(11, 2), 32'h0);
    end
    $display("  %0d of 12 writes ended with PSLVERR, %0d left reset with req high", errors, stale_requests);
    if (stale_requests == 0)
      fail("no request was left over a core reset");
    @(posedge pclk);
    pclk_half = 5.0;
  endtask

  // APB clock at 20 ns, the slowest period the integration notes allow, with
  // the shortest core reset (a one-clock rst_n pulse). The reset must reach the
  // bridge at every phase of an access, or a read waits for an acknowledge
  // that never comes and a cut write lands behind a PSLVERR. +pclk_limit_ns
  // runs the same test at another period (22 ns and slower fail).
  task automatic test_apb_clock_limit();
    real         period;
    real         recover;
    int          errors;
    logic [31:0] values [6];
    period = 20.0;
    void'($value$plusargs("pclk_limit_ns=%f", period));
    recover = 60.0 + 6.0 * period;
    $display("test APB clock at %0.1f ns", period);
    @(posedge pclk);
    pclk_half = period / 2.0;

    // register writes and reads
    for (int i = 0; i < 6; i++) begin
      values[i] = $urandom;
      write_ok(box_addr(12 + i, 2), values[i]);
    end
    read_check(ADDR_ID, 32'h4F53_4401);
    for (int i = 0; i < 6; i++)
      read_check(box_addr(12 + i, 2), values[i] & 32'h3FFF_FFFF);

    // reads cut by the shortest core reset, at 32 phases over eight periods
    errors = 0;
    for (int step = 0; step < 32; step++) begin
      logic [31:0] rdata;
      bit slverr;
      bit done;
      real delay;
      int failures_before;
      failures_before = failures;
      delay = 0.7 + 0.25 * period * step;
      fork
        apb_access(0, ADDR_ID, 32'h0, rdata, slverr, done);
        begin
          #(delay);
          rst_n = 1'b0;
          #(CLK_PERIOD);
          rst_n = 1'b1;
        end
      join
      if (!done)
        fail($sformatf("read cut at %0.1f ns did not end", delay));
      else if (!slverr && rdata !== 32'h4F53_4401)
        fail($sformatf("read cut at %0.1f ns ended without PSLVERR with %h", delay, rdata));
      errors += slverr;
      #(recover);
      read_check(ADDR_ID, 32'h4F53_4401);
      read_check(box_addr(12 + step % 6, 2), 32'h0);
      if (failures != failures_before)
        break;
    end
    $display("  %0d of 32 reads ended with PSLVERR", errors);

    // writes cut by the shortest core reset, at 16 phases over eight periods
    errors = 0;
    for (int step = 0; step < 16; step++) begin
      logic [31:0] rdata;
      bit slverr;
      bit done;
      real delay;
      int box;
      int failures_before;
      failures_before = failures;
      box = 12 + step % 6;
      delay = 1.3 + 0.5 * period * step;
      fork
        apb_access(1, box_addr(box, 2), 32'h0BAD_0000 + step, rdata, slverr, done);
        begin
          #(delay);
          guard_box = box;
          guard_armed = 1;
          rst_n = 1'b0;
          #(CLK_PERIOD);
          rst_n = 1'b1;
        end
      join
      errors += slverr;
      #(recover);
      check_interrupted(box, 32'h0BAD_0000 + step, slverr, done);
      write_ok(box_addr(box, 2), 32'h0);
      if (failures != failures_before)
        break;
    end
    $display("  %0d of 16 writes ended with PSLVERR", errors);
    @(posedge pclk);
    pclk_half = 5.0;
  endtask

  // Core clock at 10 ns as in shift mode, then at 25 ns: the ack of one
  // access is still high when the next one arrives, and no read may take
  // the data of the access before.
  task automatic test_slow_core_clock(input real half);
    logic [31:0] values [8];
    $display("test core clock at %0.1f ns", 2.0 * half);
    @(posedge clk);
    clk_half = half;
    for (int i = 0; i < 8; i++) begin
      values[i] = $urandom;
      write_ok(box_addr(i, 2), values[i]);
      read_check(box_addr(i, 2), values[i] & 32'h3FFF_FFFF);
    end
    for (int i = 0; i < 8; i++) begin
      read_check(ADDR_ID, 32'h4F53_4401);
      read_check(box_addr(i, 2), values[i] & 32'h3FFF_FFFF);
      write_ok(box_addr(i, 2), 32'h0);
    end
    @(posedge clk);
    clk_half = CLK_HALF;
  endtask

  // Limits of use (+test=limits +pclk_ns=P). With pclk at P ns: core resets of
  // the shortest length cut into every phase of reads and writes and at random
  // phases, both resets in either order and either held, and pclk stopped
  // during a core reset. An access that overlaps a core reset, from its setup
  // phase to its PREADY, must either complete before the reset with OKAY and
  // its effect, or end with PSLVERR and have no effect; none may hang, and the
  // core must leave reset without pclk.

  // where the core reset reached the register file
  realtime rst_fall = -1.0;
  realtime regs_rise = -1.0;

  always @(negedge rst_n)
    rst_fall = $realtime;

  always @(posedge regs_rst_n)
    regs_rise = $realtime;

  // While a cut is watched: each core reset that reached the register file,
  // from the fall of the rst_n pulse that began it to the release of the
  // registers, and in which of the phases around them (0 before the first,
  // k after the k-th) the watched value stood in its box register.
  bit          watch_on = 0;
  int          watch_box = 0;
  logic [29:0] watch_value = '0;
  int          resets_reached = 0;
  realtime     reset_begin [4];
  realtime     reset_end [4];
  bit [4:0]    seen_in = '0;
  bit          seen_before;
  bit          seen_after;

  always @(negedge regs_rst_n) begin
    if (watch_on && resets_reached < 4) begin
      reset_begin[resets_reached] = rst_fall;
      resets_reached++;
    end
  end

  always @(posedge regs_rst_n) begin
    if (watch_on && resets_reached > 0 && resets_reached <= 4)
      reset_end[resets_reached - 1] = $realtime;
  end

  always @(posedge clk) begin
    if (!watch_on) begin
      seen_in <= '0;
      resets_reached <= 0;
    end else if (regs_rst_n && box_glyph[watch_box] === watch_value) begin
      seen_in[resets_reached] <= 1'b1;
    end
  end

  assign seen_before = seen_in[0];
  assign seen_after = |seen_in[4:1];

  int cut_count = 0;
  int cut_errors = 0;
  int cut_faults = 0;

  // Both resets for a few pclk cycles: the way back after a fault, so that the
  // next cut starts clean.
  task automatic limits_recover(input real period);
    #0.3;
    presetn = 1'b0;
    rst_n = 1'b0;
    #(3.0 * period);
    presetn = 1'b1;
    rst_n = 1'b1;
    #(200.0 + 10.0 * period);
  endtask

  // One access with a core reset from an rst_n pulse of the given length,
  // delay ns after a rising pclk edge; the access's setup phase starts six
  // periods and 1 ns after that edge.
  task automatic cut_access(input bit write, input int box, input real delay, input real pulse,
                            input logic [29:0] old_value, input logic [29:0] new_value,
                            input real period, input string what, input real second = -1.0);
    logic [31:0] rdata;
    bit          slverr;
    bit          done;
    bit          overlap;
    int          failures_before;
    string       where;
    realtime     first_fall;
    int          first;
    bit          last_seen;
    bit          in_window;
    failures_before = failures;
    write_ok(box_addr(box, 2), {2'b0, old_value});
    read_check(box_addr(box, 2), {2'b0, old_value});
    watch_box = box;
    watch_value = new_value;
    @(posedge pclk);
    watch_on = 1;
    fork
      begin
        repeat (5) @(posedge pclk);
        apb_access(write, box_addr(box, 2), {2'b11, new_value}, rdata, slverr, done);
      end
      begin
        #(delay);
        rst_n = 1'b0;
        #(pulse);
        rst_n = 1'b1;
        first_fall = rst_fall;
        if (second >= 0.0) begin
          #(second);
          rst_n = 1'b0;
          #(pulse);
          rst_n = 1'b1;
        end
      end
    join
    #(200.0 + 10.0 * period);
    where = $sformatf("%s %s cut %0.2f ns after the edge (pulse %0.2f ns, second %0.2f ns later, setup at %0.1f, PREADY at %0.1f, rst_n fell at %0.1f, core reset left the registers at %0.1f)",
                      what, write ? "write" : "read", delay, pulse, second, setup_time, ready_time, first_fall, regs_rise);
    // the first core reset that the access overlaps, from its setup phase to
    // its PREADY, if any
    first = -1;
    for (int k = resets_reached - 1; k >= 0; k--)
      if (setup_time <= reset_end[k] && ready_time >= reset_begin[k])
        first = k;
    overlap = first >= 0;
    // The bridge may still see a core reset for three periods after it ends,
    // and end an access that begins in that time with PSLVERR.
    in_window = 0;
    for (int k = 0; k < resets_reached; k++)
      if (setup_time > reset_end[k] && setup_time <= reset_end[k] + 3.0 * period + 4.0 * CLK_PERIOD)
        in_window = 1;
    where = {where, $sformatf(", %0d resets, first overlapped %0d, landed in phases %b", resets_reached, first, seen_in)};
    cut_count++;
    if (resets_reached == 0) begin
      fail($sformatf("%s: no core reset reached the register file", where));
    end else if (!done) begin
      fail($sformatf("%s: the access did not end", where));
    end else if (write) begin
      cut_errors += slverr;
      if (slverr && overlap && (seen_in >> (first + 1)) != 0)
        fail($sformatf("%s: ended with PSLVERR, landed after the core reset", where));
      if (slverr && !overlap && !in_window)
        fail($sformatf("%s: ended with PSLVERR, overlapping no core reset nor its window", where));
      if (!slverr && overlap && (!seen_in[first] || (seen_in >> (first + 1)) != 0))
        fail($sformatf("%s: ended with OKAY, not completed before the core reset", where));
      if (!slverr && !overlap && seen_in == '0)
        fail($sformatf("%s: ended with OKAY and never landed", where));
    end else begin
      cut_errors += slverr;
      if (slverr && !overlap && !in_window)
        fail($sformatf("%s: ended with PSLVERR, overlapping no core reset nor its window", where));
      if (!slverr && overlap && rdata !== (first == 0 ? {2'b0, old_value} : 32'h0))
        fail($sformatf("%s: ended with OKAY and %h, not the value before the core reset", where, rdata));
      if (!slverr && !overlap && rdata !== {2'b0, old_value} && rdata !== 32'h0)
        fail($sformatf("%s: ended with OKAY and %h", where, rdata));
    end
    // With pclk running, an access that a core reset cuts ends within four
    // pclk cycles of the reset's start, or of its setup phase if later; six
    // if the reset began less than three cycles after an earlier one ended,
    // whose copy must first fall. PREADY is seen half a period after its edge.
    if (done && slverr && overlap) begin
      real bound;
      bound = (first > 0 && reset_begin[first] <= reset_end[first - 1] + 3.0 * period + 4.0 * CLK_PERIOD)
              ? 6.0 : 4.0;
      if (ready_time - 0.5 * period > (setup_time > reset_begin[first] ? setup_time : reset_begin[first])
                                      + bound * period + 3.0 * CLK_PERIOD)
        fail($sformatf("%s: PSLVERR came %0.1f ns after the core reset began", where,
                       ready_time - reset_begin[first]));
    end
    last_seen = seen_in[resets_reached];
    watch_on = 0;
    if (failures == failures_before) begin
      // the register holds what the resets and the access left
      read_check(box_addr(box, 2), (write && last_seen) ? {2'b0, new_value} : 32'h0);
      write_ok(box_addr(box, 2), 32'h0);
    end
    if (failures != failures_before) begin
      cut_faults++;
      limits_recover(period);
    end
  endtask

  // The shortest core reset over every phase of a read and of a write: 56
  // steps of a quarter period from six periods before the setup phase, so
  // from a reset that ends before the access, through every clock of it, to
  // one after its PREADY, the clk phase moved by an eighth of a clk period at
  // each step; then random cuts with random pulses.
  task automatic limits_cuts(input real period);
    int faults_before;
    $display("test core resets cut into accesses at %0.1f ns", period);
    for (int write = 0; write < 2; write++) begin
      faults_before = cut_faults;
      cut_errors = 0;
      cut_count = 0;
      for (int step = 0; step < 56; step++) begin
        real delay;
        delay = 0.25 * period * step + (step % 8) * CLK_PERIOD / 8.0 + 0.05;
        cut_access(write, step % 18, delay, 0.5 * CLK_PERIOD, 30'h0A5A_0000 + 30'(step),
                   30'h1234_0000 + 30'(step), period, "swept");
      end
      $display("  %s: %0d of %0d swept cuts ended with PSLVERR, %0d faults", write ? "writes" : "reads",
               cut_errors, cut_count, cut_faults - faults_before);
    end
    faults_before = cut_faults;
    cut_errors = 0;
    cut_count = 0;
    for (int i = 0; i < 32; i++) begin
      real delay;
      real pulse;
      delay = 14.0 * period * real'($urandom_range(0, 99999)) / 100000.0;
      pulse = CLK_PERIOD * (0.1 + 3.0 * real'($urandom_range(0, 999)) / 1000.0);
      cut_access(i % 2, (5 * i) % 18, delay, pulse, 30'h2B00_0000 + 30'($urandom_range(0, 65535)),
                 30'h3C00_0000 + 30'(i), period, "random");
    end
    $display("  random: %0d of %0d cuts ended with PSLVERR, %0d faults", cut_errors, cut_count,
             cut_faults - faults_before);

    // Two shortest core resets, the second from the end of the first to six
    // periods later, so that it falls into every step of the handshake that
    // brings the first to the APB side and back; the first is swept over the
    // access too.
    faults_before = cut_faults;
    cut_errors = 0;
    cut_count = 0;
    for (int i = 0; i < 48; i++) begin
      real delay;
      real gap;
      delay = 2.0 * period + 0.5 * period * (i % 12) + 0.037 * i;
      gap = 38.0 * CLK_PERIOD + 0.125 * period * i;
      cut_access(i % 2, (7 * i) % 18, delay, 0.5 * CLK_PERIOD, 30'h0D00_0000 + 30'(i), 30'h0E00_0000 + 30'(i),
                 period, "double", gap);
    end
    for (int i = 0; i < 24; i++) begin
      real delay;
      real gap;
      delay = 14.0 * period * real'($urandom_range(0, 99999)) / 100000.0;
      gap = 38.0 * CLK_PERIOD + 6.0 * period * real'($urandom_range(0, 99999)) / 100000.0;
      cut_access(i % 2, (11 * i) % 18, delay, 0.5 * CLK_PERIOD, 30'h0F00_0000 + 30'(i), 30'h1100_0000 + 30'(i),
                 period, "double random", gap);
    end
    $display("  double: %0d of %0d cuts ended with PSLVERR, %0d faults", cut_errors, cut_count,
             cut_faults - faults_before);
  endtask

  // An access while rst_n is held low must end with PSLVERR within a few
  // periods and leave nothing behind.
  task automatic access_in_reset(input bit write, input int box, input real period, input string what);
    logic [31:0] rdata;
    bit          slverr;
    bit          done;
    realtime     began;
    began = $realtime;
    apb_access(write, box_addr(box, 2), 32'h0000_0BAD, rdata, slverr, done);
    if (!done || !slverr || rdata !== '0)
      fail($sformatf("%s: access in core reset: done %b PSLVERR %b data %h", what, done, slverr, rdata));
    else if ($realtime - began > 8.0 * period)
      fail($sformatf("%s: access in core reset took %0.1f ns", what, $realtime - began));
  endtask

  // rst_n and presetn in either order, and each held while the other is free
  task automatic limits_reset_order(input real period);
    logic [31:0] rdata;
    bit          slverr;
    bit          done;
    realtime     released;
    $display("test reset order at %0.1f ns", period);
    for (int order = 0; order < 4; order++) begin
      int failures_before;
      failures_before = failures;
      write_ok(box_addr(7, 2), 32'h0000_7700 + order);
      #2.2;
      rst_n = 1'b0;
      presetn = 1'b0;
      #(3.0 * period);
      case (order)
        0: begin
          // presetn first, rst_n held: every access ends with PSLVERR
          presetn = 1'b1;
          #(3.0 * period);
          for (int i = 0; i < 4; i++)
            access_in_reset(i % 2, 7, period, "presetn released, rst_n held");
          rst_n = 1'b1;
          released = $realtime;
        end
        1: begin
          // rst_n first, presetn held: the core leaves reset without the APB side
          rst_n = 1'b1;
          released = $realtime;
          #(20.0 * period);
          presetn = 1'b1;
        end
        2: begin
          presetn = 1'b1;
          rst_n = 1'b1;
          released = $realtime;
        end
        default: begin
          // presetn held low over shortest core resets, then released
          rst_n = 1'b1;
          for (int i = 0; i < 3; i++) begin
            #(4.0 * period + 13.1 * i);
            rst_n = 1'b0;
            #(0.5 * CLK_PERIOD);
            rst_n = 1'b1;
          end
          released = $realtime;
          #(100.0);
          presetn = 1'b1;
        end
      endcase
      // the core leaves reset 42 or 43 clocks after rst_n, whatever presetn does
      for (int c = 0; c < 46 && regs_rst_n !== 1'b1; c++)
        @(posedge clk);
      if (regs_rst_n !== 1'b1 || slice_rst_n !== 8'hFF)
        fail($sformatf("order %0d: core still in reset %0.1f ns after rst_n rose", order, $realtime - released));
      apb_access(0, box_addr(7, 2), 0, rdata, slverr, done);
      if (!done || (!slverr && rdata !== 32'h0))
        fail($sformatf("order %0d: first read after both resets: %h done %b PSLVERR %b", order, rdata, done, slverr));
      #(200.0 + 10.0 * period);
      read_check(box_addr(7, 2), 32'h0);
      write_ok(box_addr(7, 2), 32'h0000_0707);
      read_check(box_addr(7, 2), 32'h0000_0707);
      write_ok(box_addr(7, 2), 32'h0);
      if (failures != failures_before)
        limits_recover(period);
    end
  endtask

  // pclk stopped during a core reset, then started again: the core leaves
  // reset without it, and the access that the stop cut ends with PSLVERR or
  // completed before the reset, never landing behind it.
  task automatic limits_pclk_stop(input real period);
    $display("test pclk stopped during a core reset at %0.1f ns", period);
    // idle, pclk stopped high and low, shortest and long core resets
    for (int i = 0; i < 4; i++) begin
      logic [31:0] rdata;
      bit          slverr;
      bit          done;
      int          failures_before;
      failures_before = failures;
      write_ok(box_addr(8, 2), 32'h0000_8800 + i);
      if (i % 2)
        @(negedge pclk);
      else
        @(posedge pclk);
      #(0.25 * period);
      pclk_run = 1'b0;
      #20.3;
      rst_n = 1'b0;
      #((i < 2) ? 0.5 * CLK_PERIOD : 300.0);
      rst_n = 1'b1;
      #(45.0 * CLK_PERIOD);
      if (regs_rst_n !== 1'b1 || slice_rst_n !== 8'hFF)
        fail($sformatf("pclk stopped %0d: core still in reset", i));
      #300.0;
      pclk_run = 1'b1;
      apb_access(0, box_addr(8, 2), 0, rdata, slverr, done);
      if (!done || (!slverr && rdata !== 32'h0))
        fail($sformatf("pclk stopped %0d: first read: %h done %b PSLVERR %b", i, rdata, done, slverr));
      #(200.0 + 10.0 * period);
      read_check(box_addr(8, 2), 32'h0);
      if (failures != failures_before)
        limits_recover(period);
    end
    // a write cut by the stop: before the request, with it, with the acknowledge
    for (int i = 0; i < 6; i++) begin
      logic [31:0] rdata;
      bit          slverr;
      bit          done;
      int          failures_before;
      failures_before = failures;
      write_ok(box_addr(9, 2), 32'h0000_9900 + i);
      watch_box = 9;
      watch_value = 30'h0000_99A0 + 30'(i);
      watch_on = 1;
      fork
        apb_access(1, box_addr(9, 2), {2'b0, 30'h0000_99A0 + 30'(i)}, rdata, slverr, done);
        begin
          case (i)
            0, 1: wait (apb_psel === 1'b1);
            2, 3: wait (bridge_req === 1'b1);
            default: wait (bridge_ack === 1'b1);
          endcase
          #(i % 2 ? 0.6 * period : 0.1);
          pclk_run = 1'b0;
          #17.7;
          rst_n = 1'b0;
          #((i % 2) ? 0.5 * CLK_PERIOD : 250.0);
          rst_n = 1'b1;
          #(45.0 * CLK_PERIOD);
          if (regs_rst_n !== 1'b1)
            fail($sformatf("write stopped %0d: core still in reset", i));
          #300.0;
          pclk_run = 1'b1;
        end
      join
      #(200.0 + 10.0 * period);
      if (!done)
        fail($sformatf("write stopped %0d: the access did not end", i));
      else if (slverr && seen_after)
        fail($sformatf("write stopped %0d: ended with PSLVERR, landed after the core reset", i));
      else if (!slverr && !seen_before)
        fail($sformatf("write stopped %0d: ended with OKAY, not completed before the core reset", i));
      watch_on = 0;
      read_check(box_addr(9, 2), (!slverr && seen_after) ? 32'h0000_99A0 + i : 32'h0);
      write_ok(box_addr(9, 2), 32'h0);
      if (failures != failures_before)
        limits_recover(period);
    end
  endtask

  task automatic test_limits();
    real period;
    period = 10.0;
    void'($value$plusargs("pclk_ns=%f", period));
    @(posedge pclk);
    pclk_half = period / 2.0;
    #(3.0 * period);
    read_check(ADDR_ID, 32'h4F53_4401);
    limits_cuts(period);
    limits_reset_order(period);
    limits_pclk_stop(period);
    read_check(ADDR_ID, 32'h4F53_4401);
    $display("limits at %0.1f ns: %0d failures", period, failures);
  endtask

  initial begin
    int seed;
    string test_name;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    #23;
    presetn = 1'b1;
    #17.3;
    rst_n = 1'b1;
    settle();
    if ($value$plusargs("test=%s", test_name) && test_name == "limits") begin
      test_limits();
    end else begin
    test_registers();
    test_error_flags();
    test_lane_cycles();
    test_core_reset_errors();
    test_reset_during_write();
    test_reset_during_read();
    test_presetn_during_write();
    test_both_resets();
    test_slow_apb_clock();
    test_apb_clock_limit();
    test_slow_core_clock(5.0);
    test_slow_core_clock(12.5);
    read_check(ADDR_ID, 32'h4F53_4401);
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

  initial begin
    real watchdog_ns;
    watchdog_ns = 2000000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
