// Lane testbench: vectors from osd_lane_vectors.py, credit-flow models on seg_ and wr_
`timescale 1ns/1ps

module osd_lane_tb;

  localparam int STIM_WORDS   = 1 << 16;
  localparam int EXPECT_WORDS = 1 << 17;
  localparam int QUEUE_WORDS  = 64;

  localparam logic [3:0] OP_BEAT      = 4'd1;
  localparam logic [3:0] OP_IDLE      = 4'd2;
  localparam logic [3:0] OP_RESET     = 4'd3;
  localparam logic [3:0] OP_WRITE     = 4'd1;
  localparam logic [3:0] OP_LABEL_END = 4'd2;
  localparam logic [3:0] OP_LINE      = 4'd3;
  localparam logic [3:0] OP_SKIP      = 4'd4;
  localparam logic [3:0] OP_END       = 4'd15;

  // clock
  real period_ns = 0.8888;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  // lane
  logic        rst_n = 1'b0;
  logic        seg_valid = 1'b0;
  logic [63:0] seg_data = '0;
  logic        seg_last = 1'b0;
  logic [4:0]  seg_box = '0;
  logic        seg_ready;
  logic        wr_valid;
  logic [13:0] wr_addr;
  logic [63:0] wr_data;
  logic        wr_ready = 1'b0;
  logic        lane_busy;
  logic        lane_overflow;
  logic        lane_active;

  // The lane runs on a gated clock, as in the slice, so that a missing lane_active
  // shows up as a stuck lane.
  logic gate_open;
  logic lane_clk;

  always_latch begin
    if (!clk)
      gate_open = lane_active || seg_valid || wr_ready || !rst_n;
  end

  assign lane_clk = clk && gate_open;

  osd_lane dut (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .seg_valid    (seg_valid),
    .seg_data     (seg_data),
    .seg_last     (seg_last),
    .seg_box      (seg_box),
    .seg_ready    (seg_ready),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_ready     (wr_ready),
    .lane_busy    (lane_busy),
    .lane_overflow(lane_overflow),
    .lane_active  (lane_active)
  );

  // run options
  string test_name = "random";
  string vector_dir = "build/lane/vectors/random";
  int unsigned random_state = 32'h1234_5678;
  int errors = 0;
  bit exact_timing;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return low + next_random() % (high - low + 1);
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR t=%0t: %s", $time, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // vectors
  logic [83:0] stim [STIM_WORDS];
  logic [83:0] expect_words [EXPECT_WORDS];
  int expect_pointer = 0;

  // cycle count
  longint cycle = 0;
  longint last_progress = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // seg_ credits: the sender holds 8 after reset
  int seg_credits = osd_pkg::SEG_CREDITS;

  always @(posedge clk) begin
    if (!rst_n) begin
      seg_credits <= osd_pkg::SEG_CREDITS;
    end else begin
      seg_credits <= seg_credits - int'(seg_valid) + int'(seg_ready);
      if (seg_credits - int'(seg_valid) + int'(seg_ready) > osd_pkg::SEG_CREDITS)
        fail("seg_ready returned a credit that was never spent");
      if (seg_ready)
        last_progress <= cycle;
    end
  end

  // wr_ credits: returned after a random delay, one a clock
  longint wr_due [QUEUE_WORDS];
  int wr_head = 0;
  int wr_tail = 0;
  int wr_outstanding = 0;

  function automatic int unsigned credit_delay();
    int unsigned draw;
    if (exact_timing)
      return 1;
    draw = pick(0, 99);
    if (draw < 70)
      return pick(1, 3);
    if (draw < 95)
      return pick(4, 20);
    return pick(20, 200);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      wr_head        <= 0;
      wr_tail        <= 0;
      wr_outstanding <= 0;
    end else begin
      if (wr_valid) begin
        wr_due[wr_tail % QUEUE_WORDS] <= cycle + longint'(credit_delay());
        wr_tail <= wr_tail + 1;
      end
      wr_outstanding <= wr_outstanding + int'(wr_valid) - int'(wr_ready);
      if (wr_outstanding + int'(wr_valid) - int'(wr_ready) > osd_pkg::WR_CREDITS)
        fail("wr_ beat sent without a credit");
      if (wr_ready)
        wr_head <= wr_head + 1;
    end
  end

  always @(negedge clk) begin
    wr_ready = rst_n && wr_head != wr_tail && wr_due[wr_head % QUEUE_WORDS] <= cycle;
  end

  // write checker
  bit     label_open = 0;
  longint label_first_beat = 0;
  int     overflow_count = 0;
  int     line_live = 0;
  int     line_index = 0;
  bit     line_pending = 0;
  longint line_first_write = 0;
  int     labels_checked = 0;
  int     lines_timed = 0;
  longint longest_stall = 0;
  bit     busy_seen = 0;
  bit     [128:0] live_seen;

  task automatic check_write();
    logic [83:0] entry;
    longint interval;
    longint needed;
    while (expect_words[expect_pointer][83:80] == OP_LINE) begin
      entry        = expect_words[expect_pointer];
      line_index   = int'(entry[68:64]);
      line_live    = int'(entry[63:0]);
      line_pending = 1;
      expect_pointer++;
    end
    entry = expect_words[expect_pointer];
    if (entry[83:80] == OP_SKIP)
      return;
    if (entry[83:80] != OP_WRITE) begin
      fail($sformatf("unexpected write %h to %h", wr_data, wr_addr));
      return;
    end
    if (wr_addr != entry[77:64] || wr_data != entry[63:0])
      fail($sformatf("write %h to %h, expected %h to %h", wr_data, wr_addr, entry[63:0], entry[77:64]));
    expect_pointer++;
    if (line_pending) begin
      line_pending = 0;
      if (line_index == 0) begin
        if (test_name == "timing")
          $display("label at %h: first write %0d clocks after the first beat", wr_addr,
                   cycle - label_first_beat);
      end else begin
        interval = cycle - line_first_write;
        needed   = 2 * line_live + 128;
        if (exact_timing ? interval != needed : interval < needed)
          fail($sformatf("line %0d with N = %0d took %0d clocks, bound %0d", line_index,
                         line_live, interval, needed));
        if (interval - needed > longest_stall)
          longest_stall = interval - needed;
        if (test_name == "timing")
          $display("line %2d: N = %3d, %3d clocks (2N + 128 = %3d)", line_index, line_live,
                   interval, needed);
        lines_timed++;
        live_seen[line_live] = 1;
      end
      line_first_write = cycle;
    end
  endtask

  task automatic check_label_end();
    logic [83:0] entry;
    entry = expect_words[expect_pointer];
    if (entry[83:80] != OP_LABEL_END) begin
      fail($sformatf("lane_busy fell before the label's writes were done (expect word %0d)",
                     expect_pointer));
      return;
    end
    if (overflow_count != int'(entry[63:0]))
      fail($sformatf("%0d overflow pulses, expected %0d", overflow_count, entry[63:0]));
    // Write credits may still be on their way back here. The lane counts them
    // when they arrive, because wr_ready opens its clock gate.
    if (wr_outstanding > osd_pkg::WR_CREDITS)
      fail("lane_busy fell with more write credits outstanding than exist");
    if (test_name == "timing")
      $display("label done: %0d render clocks, %0d dropped", cycle - label_first_beat,
               overflow_count);
    expect_pointer++;
    overflow_count = 0;
    label_open     = 0;
    labels_checked++;
    last_progress  = cycle;
  endtask

  logic busy_before = 1'b0;
  longint reset_release = 0;

  // no segment credit while the accumulators are cleared
  always @(posedge clk) begin
    if (!rst_n)
      reset_release <= cycle + 1;
    else if (seg_ready && cycle - reset_release < 128)
      fail("segment credit returned during the clear after reset");
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (wr_valid) begin
        check_write();
        last_progress <= cycle;
      end
      if (lane_overflow)
        overflow_count++;
      if (label_open && lane_busy)
        busy_seen = 1;
      if (label_open && busy_seen && busy_before && !lane_busy)
        check_label_end();
      if (!lane_active && (seg_credits != osd_pkg::SEG_CREDITS) && !seg_valid)
        fail("lane_active low with segment credits owed");
    end
    busy_before <= lane_busy && rst_n;
  end

  // segment sender, driven on the falling edge
  task automatic beat_gap();
    int unsigned draw;
    if (exact_timing)
      return;
    draw = pick(0, 99);
    if (draw < 60)
      return;
    if (draw < 90)
      repeat (pick(1, 4)) @(negedge clk);
    else if (draw < 98)
      repeat (pick(5, 60)) @(negedge clk);
    else
      repeat (pick(100, 600)) @(negedge clk);
  endtask

  task automatic send_beat(logic [83:0] entry);
    repeat (64 * int'(entry[79:73])) @(negedge clk);
    beat_gap();
    while (seg_credits == 0)
      @(negedge clk);
    if (!label_open) begin
      label_open       = 1;
      busy_seen        = 0;
      label_first_beat = cycle;
    end
    seg_valid = 1'b1;
    seg_data  = entry[63:0];
    seg_box   = entry[68:64];
    seg_last  = entry[72];
    @(negedge clk);
    seg_valid = 1'b0;
    seg_data  = '0;
    seg_last  = 1'b0;
  endtask

  task automatic apply_reset(logic [83:0] entry);
    repeat (int'(entry[31:0])) @(negedge clk);
    rst_n = 1'b0;
    if (expect_words[expect_pointer][83:80] == OP_SKIP)
      expect_pointer++;
    else
      fail("reset without an interrupted label in the expected writes");
    label_open     = 0;
    overflow_count = 0;
    line_pending   = 0;
    repeat (int'(entry[47:32])) @(negedge clk);
    rst_n = 1'b1;
    if (entry[48]) begin
      @(negedge clk);
      while (lane_busy)
        @(negedge clk);
    end
  endtask

  // watchdog
  always @(posedge clk) begin
    if (cycle - last_progress > 40000) begin
      fail($sformatf("no progress for 40000 clocks (stimulus or expected writes stuck at %0d)",
                     expect_pointer));
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    int stim_pointer;
    logic [83:0] entry;
    int unsigned seed;

    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("vectors=%s", vector_dir))
      vector_dir = {"build/lane/vectors/", test_name};
    if ($value$plusargs("seed=%d", seed))
      random_state = seed * 32'h9E37_79B9 + 1;
    exact_timing = test_name == "timing";
    live_seen    = '0;

    for (int i = 0; i < STIM_WORDS; i++)
      stim[i] = {OP_END, 80'd0};
    for (int i = 0; i < EXPECT_WORDS; i++)
      expect_words[i] = {OP_END, 80'd0};
    $readmemh({vector_dir, "/stim.hex"}, stim);
    $readmemh({vector_dir, "/expect.hex"}, expect_words);
    if (stim[0][83:80] == OP_END) begin
      $display("ERROR: no stimulus in %s", vector_dir);
      $display("BENCH FAIL");
      $finish;
    end

    // reset, then let the clear run
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (!lane_busy)
      fail("lane_busy low during the clear after reset");

    stim_pointer = 0;
    while (stim[stim_pointer][83:80] != OP_END) begin
      entry = stim[stim_pointer];
      case (entry[83:80])
        OP_BEAT: send_beat(entry);
        OP_IDLE: begin
          while (label_open)
            @(negedge clk);
          repeat (exact_timing ? 0 : int'(entry[15:0])) @(negedge clk);
        end
        OP_RESET: apply_reset(entry);
        default: fail($sformatf("bad stimulus word %h", entry));
      endcase
      stim_pointer++;
      last_progress = cycle;
    end

    // drain
    while (label_open)
      @(negedge clk);
    repeat (40) @(negedge clk);
    if (expect_words[expect_pointer][83:80] != OP_END)
      fail($sformatf("expected writes left over at word %0d", expect_pointer));
    if (lane_active || lane_busy)
      fail("lane still active when idle");
    if (seg_credits != osd_pkg::SEG_CREDITS)
      fail("segment credits not all returned");

    $display("%s: %0d labels, %0d lines timed, longest stall over 2N + 128: %0d clocks",
             test_name, labels_checked, lines_timed, longest_stall);
    if (test_name == "timing")
      foreach (live_seen[n])
        if (live_seen[n])
          $display("timed N = %0d", n);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
