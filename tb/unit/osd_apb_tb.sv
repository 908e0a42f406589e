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

  initial begin
    #1.37;
    forever #(pclk_half) pclk = ~pclk;
  end

  // device under test
  logic        intake_rst_n;
  logic        xbar_rst_n;
  logic        regs_rst_n;
  logic        compositor_rst_n;
  logic [7:0]  slice_rst_n;
  logic        apb_rst_n;
  logic        apb_core_reset;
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

  // core reset length: at least 40 clocks after rst_n rises
  realtime rst_rise = -1.0;

  always @(posedge rst_n)
    rst_rise = $realtime;

  always @(posedge regs_rst_n) begin
    if (rst_rise >= 0.0 && $realtime - rst_rise < 41.5 * CLK_PERIOD)
      fail($sformatf("core reset released %0.1f ns after rst_n", $realtime - rst_rise));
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

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    #23;
    presetn = 1'b1;
    #17.3;
    rst_n = 1'b1;
    settle();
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
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
