`timescale 1ns/1ps

// Intake unit testbench: the intake rules one by one, then a random run.
module osd_intake_tb;

  localparam int CLEAR_CLOCKS = 30;
  localparam logic [63:0] EMPTY_SEGMENT = {24'd0, 22'd0, 7'd127, 7'd0, 1'b0, 3'd0};

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic [4:0]  box;
  } lane_beat_t;

  typedef struct packed {
    logic [63:0] data;
    logic        user;
    logic        last;
    logic [4:0]  dest;
  } stream_beat_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   failures = 0;

  always #0.4444 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // device under test
  logic        seg_tvalid = 1'b0;
  logic        seg_tready;
  logic [63:0] seg_tdata = '0;
  logic        seg_tuser = 1'b0;
  logic        seg_tlast = 1'b0;
  logic [4:0]  seg_tdest = '0;
  logic [7:0]  seg_valid;
  logic [7:0]  seg_ready;
  logic [63:0] seg_data;
  logic        seg_last;
  logic [4:0]  seg_box;
  logic [7:0]  lane_busy;
  logic [7:0]  label_start;
  logic [31:0] label_age;
  logic [7:0]  label_done;
  logic [7:0]  lane_error;
  logic        drop_no_lane;
  logic        drop_stray;
  logic        drop_bad_box;

  osd_intake dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .seg_tvalid  (seg_tvalid),
    .seg_tready  (seg_tready),
    .seg_tdata   (seg_tdata),
    .seg_tuser   (seg_tuser),
    .seg_tlast   (seg_tlast),
    .seg_tdest   (seg_tdest),
    .seg_valid   (seg_valid),
    .seg_ready   (seg_ready),
    .seg_data    (seg_data),
    .seg_last    (seg_last),
    .seg_box     (seg_box),
    .lane_busy   (lane_busy),
    .label_start (label_start),
    .label_age   (label_age),
    .label_done  (label_done),
    .lane_error  (lane_error),
    .drop_no_lane(drop_no_lane),
    .drop_stray  (drop_stray),
    .drop_bad_box(drop_bad_box)
  );

  task automatic fail(input string message);
    failures++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // lane models
  // Each lane registers its inputs like the slice, keeps a buffer as deep as its credits,
  // clears for CLEAR_CLOCKS after reset, takes one beat every pop_gap clocks
  // and stays busy for tail_clocks after the last beat of a label.
  lane_beat_t lane_buffer [8][$];
  lane_beat_t lane_log [8][$];
  int         lane_log_cycle [8][$];
  logic       lane_rst_n = 1'b0;
  logic [7:0] in_valid_q = '0;
  lane_beat_t in_beat_q;
  int         clear_left [8];
  int         tail_left [8];
  int         gap_left [8];
  logic [7:0] label_open = '0;
  logic [4:0] label_box [8];
  logic [7:0] pop_stall = '0;
  int         pop_gap = 1;
  int         tail_clocks = 40;
  int         random_lanes = 0;
  int         busy_lag = 0;
  logic [7:0] busy_now = '0;
  logic [7:0] busy_line [3];
  int         busy_fall_cycle [8];
  logic [7:0] busy_d = '0;

  always @(posedge clk) begin
    lane_rst_n <= rst_n;
    in_valid_q <= seg_valid;
    in_beat_q <= '{data: seg_data, last: seg_last, box: seg_box};
    for (int l = 0; l < 8; l++) begin
      logic pop;
      pop = 1'b0;
      if (!lane_rst_n) begin
        lane_buffer[l].delete();
        clear_left[l] = CLEAR_CLOCKS;
        tail_left[l] = 0;
        gap_left[l] = 0;
        label_open[l] = 1'b0;
        busy_now[l] = 1'b1;
      end else begin
        if (clear_left[l] > 0) begin
          clear_left[l]--;
        end else if (tail_left[l] > 0) begin
          tail_left[l]--;
        end else if (gap_left[l] > 0) begin
          gap_left[l]--;
        end else if (lane_buffer[l].size() > 0 && !pop_stall[l]) begin
          lane_beat_t entry;
          entry = lane_buffer[l].pop_front();
          pop = 1'b1;
          gap_left[l] = (random_lanes != 0) ? $urandom_range(pop_gap - 1, 0) : pop_gap - 1;
          if (label_open[l] && entry.box != label_box[l])
            fail($sformatf("lane %0d: box %0d beat in_label a label of box %0d", l, entry.box, label_box[l]));
          label_open[l] = !entry.last;
          label_box[l] = entry.box;
          if (entry.last)
            tail_left[l] = (random_lanes != 0) ? $urandom_range(tail_clocks * 2, 4) : tail_clocks;
        end
        if (in_valid_q[l]) begin
          if (!label_open[l] && tail_left[l] > 0 && !pop)
            fail($sformatf("lane %0d: beat arrived while the lane finishes its label", l));
          lane_buffer[l].push_back(in_beat_q);
          lane_log[l].push_back(in_beat_q);
          lane_log_cycle[l].push_back(cycle);
          if (lane_buffer[l].size() > osd_pkg::SEG_CREDITS)
            fail($sformatf("lane %0d: buffer overflow, credits broken", l));
        end
        busy_now[l] = clear_left[l] > 0 || label_open[l] || tail_left[l] > 0;
      end
      seg_ready[l] <= lane_rst_n && pop;
    end

    // Busy can be made to rise up to two clocks after the first credit
    // returns; it falls without delay.
    busy_line[0] <= busy_now;
    busy_line[1] <= busy_line[0];
    busy_line[2] <= busy_line[1];
    case (busy_lag)
      0: lane_busy <= busy_now;
      1: lane_busy <= busy_now & busy_line[0];
      default: lane_busy <= busy_now & busy_line[0] & busy_line[1];
    endcase
  end

  always @(posedge clk) begin
    busy_d <= lane_busy;
    for (int l = 0; l < 8; l++)
      if (busy_d[l] && !lane_busy[l])
        busy_fall_cycle[l] = cycle;
  end

  // bus checks and event counters
  int count_no_lane = 0;
  int count_stray = 0;
  int count_bad_box = 0;
  int count_error [8];
  int count_start [8];
  int count_done [8];
  logic [31:0] last_age [8];

  always @(posedge clk) begin
    if (rst_n) begin
      if (!$onehot0(seg_valid))
        fail($sformatf("seg_valid %b drives more than one lane", seg_valid));
      if (!$onehot0(label_start))
        fail("two labels started in one clock");
      count_no_lane += drop_no_lane;
      count_stray += drop_stray;
      count_bad_box += drop_bad_box;
      for (int l = 0; l < 8; l++) begin
        count_error[l] += lane_error[l];
        count_start[l] += label_start[l];
        count_done[l] += label_done[l];
        if (label_start[l])
          last_age[l] = label_age;
      end
    end
  end

  // stream driver
  stream_beat_t beat_queue [$];
  int           valid_gaps = 0;

  function automatic logic [63:0] segment(input int line, input int tag);
    logic [6:0] first;
    first = 7'(line * 4);
    return {24'(tag), 22'd0, first, first + 7'd3, 1'b1, 3'd0};
  endfunction

  task automatic beat(input int dest, input bit user, input bit last, input int line, input int tag);
    beat_queue.push_back('{data: segment(line, tag), user: user, last: last, dest: 5'(dest)});
  endtask

  // Beats are driven at the falling edge; seg_tready comes from a flop, so
  // its value there is the one the next rising edge samples.
  task automatic flush();
    while (beat_queue.size() > 0) begin
      stream_beat_t next;
      next = beat_queue.pop_front();
      @(negedge clk);
      if (valid_gaps != 0) begin
        int gap;
        gap = $urandom_range(3, 0);
        seg_tvalid = 1'b0;
        repeat (gap) @(negedge clk);
      end
      seg_tvalid = 1'b1;
      seg_tdata = next.data;
      seg_tuser = next.user;
      seg_tlast = next.last;
      seg_tdest = next.dest;
      while (!seg_tready)
        @(negedge clk);
      @(posedge clk);
    end
    @(negedge clk);
    seg_tvalid = 1'b0;
  endtask

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_all();
    @(negedge clk);
    rst_n = 1'b0;
    clocks(4);
    @(negedge clk);
    rst_n = 1'b1;
    clocks(CLEAR_CLOCKS + 10);
    clear_logs();
  endtask

  task automatic clear_logs();
    for (int l = 0; l < 8; l++) begin
      lane_log[l].delete();
      lane_log_cycle[l].delete();
      count_error[l] = 0;
      count_start[l] = 0;
      count_done[l] = 0;
    end
    count_no_lane = 0;
    count_stray = 0;
    count_bad_box = 0;
  endtask

  // Idle means no lane busy and no beat on the bus for 40 clocks, which is
  // longer than the intake takes to notice a lane going idle.
  task automatic wait_idle();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 40 && waited < 50000) begin
      @(posedge clk);
      waited++;
      if (lane_busy == '0 && seg_valid == '0)
        quiet++;
      else
        quiet = 0;
    end
    if (waited >= 50000)
      fail("lanes never went idle");
  endtask

  // checks
  task automatic expect_beat(input int lane, input int index, input logic [63:0] data,
                             input bit last, input int box);
    if (index >= lane_log[lane].size()) begin
      fail($sformatf("lane %0d: beat %0d missing", lane, index));
    end else if (lane_log[lane][index].data !== data || lane_log[lane][index].last !== last
                 || lane_log[lane][index].box !== 5'(box)) begin
      fail($sformatf("lane %0d beat %0d: got data %h last %b box %0d, expected %h %b %0d",
                     lane, index, lane_log[lane][index].data, lane_log[lane][index].last,
                     lane_log[lane][index].box, data, last, box));
    end
  endtask

  task automatic expect_count(input string what, input int got, input int expected);
    if (got != expected)
      fail($sformatf("%s: %0d, expected %0d", what, got, expected));
  endtask

  task automatic expect_lane_beats(input int lane, input int expected);
    expect_count($sformatf("beats on lane %0d", lane), lane_log[lane].size(), expected);
  endtask

  // tests
  task automatic test_binding();
    $display("test binding");
    beat(2, 1, 0, 0, 'h21);
    beat(2, 0, 0, 1, 'h22);
    beat(4, 1, 0, 0, 'h41);
    beat(2, 0, 1, 2, 'h23);
    beat(4, 0, 1, 1, 'h42);
    flush();
    wait_idle();
    expect_lane_beats(0, 3);
    expect_beat(0, 0, segment(0, 'h21), 0, 2);
    expect_beat(0, 1, segment(1, 'h22), 0, 2);
    expect_beat(0, 2, segment(2, 'h23), 1, 2);
    expect_lane_beats(1, 2);
    expect_beat(1, 0, segment(0, 'h41), 0, 4);
    expect_beat(1, 1, segment(1, 'h42), 1, 4);
    expect_count("label starts lane 0", count_start[0], 1);
    expect_count("label starts lane 1", count_start[1], 1);
    expect_count("label done lane 0", count_done[0], 1);
    expect_count("label done lane 1", count_done[1], 1);
    expect_count("age of an unhindered first beat", int'(last_age[0]), 1);
    expect_count("stray drops", count_stray, 0);
    clear_logs();

    // both lanes idle again, so the next label takes lane 0
    beat(9, 1, 1, 5, 'h91);
    flush();
    wait_idle();
    expect_lane_beats(0, 1);
    expect_beat(0, 0, segment(5, 'h91), 1, 9);
    expect_lane_beats(1, 0);
    clear_logs();
  endtask

  task automatic test_held();
    int fall;
    $display("test held box");
    beat(2, 1, 0, 0, 'h201);
    beat(2, 0, 1, 1, 'h202);
    beat(2, 1, 0, 0, 'h211);
    beat(2, 0, 1, 3, 'h212);
    beat(10, 1, 1, 0, 'h101);
    flush();
    wait_idle();
    // box 2's second label waits for lane 0, box 10 waits behind it
    expect_lane_beats(0, 4);
    expect_beat(0, 0, segment(0, 'h201), 0, 2);
    expect_beat(0, 1, segment(1, 'h202), 1, 2);
    expect_beat(0, 2, segment(0, 'h211), 0, 2);
    expect_beat(0, 3, segment(3, 'h212), 1, 2);
    expect_lane_beats(1, 1);
    expect_beat(1, 0, segment(0, 'h101), 1, 10);
    if (lane_log_cycle[0].size() >= 3 && lane_log_cycle[0][2] - lane_log_cycle[0][1] < tail_clocks)
      fail($sformatf("second label of a held box arrived %0d clocks after the first ended",
                     lane_log_cycle[0][2] - lane_log_cycle[0][1]));
    if (lane_log_cycle[1].size() >= 1 && lane_log_cycle[1][0] < lane_log_cycle[0][2])
      fail("beat behind a waiting label overtook it");
    if (int'(last_age[0]) < tail_clocks)
      fail($sformatf("age %0d of the waiting first beat is too small", last_age[0]));
    clear_logs();
  endtask

  task automatic test_no_lane();
    $display("test ninth open label");
    for (int b = 0; b < 8; b++)
      beat(b, 1, 0, 0, 'h300 + b);
    beat(8, 1, 0, 0, 'h380);
    beat(8, 0, 0, 1, 'h381);
    beat(8, 0, 1, 2, 'h382);
    beat(8, 0, 0, 3, 'h383);
    for (int b = 0; b < 8; b++)
      beat(b, 0, 1, 1, 'h310 + b);
    flush();
    wait_idle();
    for (int l = 0; l < 8; l++) begin
      expect_lane_beats(l, 2);
      expect_beat(l, 0, segment(0, 'h300 + l), 0, l);
      expect_beat(l, 1, segment(1, 'h310 + l), 1, l);
    end
    expect_count("no-lane drops", count_no_lane, 1);
    expect_count("stray drops after the dropped label", count_stray, 1);
    clear_logs();

    // seven open labels and one finishing: the ninth label waits for a lane
    tail_clocks = 200;
    for (int b = 0; b < 7; b++)
      beat(b, 1, 0, 0, 'h400 + b);
    beat(7, 1, 1, 0, 'h407);
    beat(8, 1, 1, 4, 'h408);
    for (int b = 0; b < 7; b++)
      beat(b, 0, 1, 2, 'h410 + b);
    flush();
    wait_idle();
    tail_clocks = 40;
    expect_count("no-lane drops while a lane finishes", count_no_lane, 0);
    expect_lane_beats(7, 2);
    expect_beat(7, 0, segment(0, 'h407), 1, 7);
    expect_beat(7, 1, segment(4, 'h408), 1, 8);
    for (int l = 0; l < 7; l++)
      expect_lane_beats(l, 2);
    clear_logs();
  endtask

  task automatic test_bad_box();
    $display("test TDEST above 17");
    beat(1, 1, 0, 0, 'h501);
    beat(18, 0, 0, 1, 'h502);
    beat(31, 1, 1, 1, 'h503);
    beat(1, 0, 1, 2, 'h504);
    beat(17, 1, 1, 0, 'h505);
    flush();
    wait_idle();
    expect_lane_beats(0, 2);
    expect_beat(0, 0, segment(0, 'h501), 0, 1);
    expect_beat(0, 1, segment(2, 'h504), 1, 1);
    expect_lane_beats(1, 1);
    expect_beat(1, 0, segment(0, 'h505), 1, 17);
    expect_count("bad-box drops", count_bad_box, 2);
    expect_count("stray drops", count_stray, 0);
    clear_logs();
  endtask

  task automatic test_out_of_order();
    $display("test out-of-order beats");
    beat(1, 1, 0, 2, 'h601);
    beat(1, 0, 0, 4, 'h602);
    beat(1, 0, 0, 3, 'h603);
    beat(1, 0, 0, 4, 'h604);
    beat(1, 0, 1, 1, 'h605);
    beat(3, 1, 0, 7, 'h611);
    beat(3, 0, 1, 7, 'h612);
    flush();
    wait_idle();
    expect_lane_beats(0, 4);
    expect_beat(0, 0, segment(2, 'h601), 0, 1);
    expect_beat(0, 1, segment(4, 'h602), 0, 1);
    expect_beat(0, 2, segment(4, 'h604), 0, 1);
    expect_beat(0, 3, EMPTY_SEGMENT, 1, 1);
    expect_count("lane 0 errors", count_error[0], 2);
    expect_lane_beats(1, 2);
    expect_count("lane 1 errors", count_error[1], 0);
    clear_logs();
  endtask

  task automatic test_restart();
    $display("test restart before TLAST");
    beat(6, 1, 0, 0, 'h701);
    beat(6, 0, 0, 1, 'h702);
    beat(6, 1, 0, 0, 'h711);
    beat(6, 0, 0, 2, 'h712);
    beat(6, 0, 1, 3, 'h713);
    flush();
    wait_idle();
    expect_lane_beats(0, 6);
    expect_beat(0, 0, segment(0, 'h701), 0, 6);
    expect_beat(0, 1, segment(1, 'h702), 0, 6);
    expect_beat(0, 2, EMPTY_SEGMENT, 1, 6);
    expect_beat(0, 3, segment(0, 'h711), 0, 6);
    expect_beat(0, 4, segment(2, 'h712), 0, 6);
    expect_beat(0, 5, segment(3, 'h713), 1, 6);
    expect_count("lane 0 errors", count_error[0], 1);
    expect_count("label starts on lane 0", count_start[0], 2);
    expect_count("labels done on lane 0", count_done[0], 2);
    if (lane_log_cycle[0].size() == 6 && lane_log_cycle[0][3] - lane_log_cycle[0][2] < tail_clocks)
      fail("restarted label did not wait for the lane");
    clear_logs();
  endtask

  task automatic test_stray_after_reset();
    $display("test stray beats after reset");
    beat(3, 1, 0, 0, 'h801);
    beat(5, 1, 0, 0, 'h851);
    beat(3, 0, 0, 1, 'h802);
    beat(5, 0, 0, 1, 'h852);
    beat(3, 0, 0, 2, 'h803);
    flush();
    clocks(10);
    expect_lane_beats(0, 3);
    expect_lane_beats(1, 2);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    clear_logs();
    beat(7, 1, 1, 0, 'h871);
    beat(3, 0, 0, 3, 'h804);
    beat(5, 0, 1, 2, 'h853);
    flush();
    wait_idle();
    expect_lane_beats(0, 1);
    expect_beat(0, 0, segment(0, 'h871), 1, 7);
    for (int l = 1; l < 8; l++)
      expect_lane_beats(l, 0);
    expect_count("stray drops after reset", count_stray, 2);
    expect_count("label starts lane 0", count_start[0], 1);
    clear_logs();
  endtask

  // Lanes whose busy flag rises two clocks late: single-beat labels on one
  // box must still go to lanes one after another, never two at once.
  task automatic test_late_busy();
    $display("test late busy");
    busy_lag = 2;
    tail_clocks = 6;
    for (int i = 0; i < 6; i++)
      beat(4, 1, 1, i, 'hb00 + i);
    flush();
    wait_idle();
    busy_lag = 0;
    tail_clocks = 40;
    for (int i = 0; i < 6; i++) begin
      expect_lane_beats(0, 6);
      expect_beat(0, i, segment(i, 'hb00 + i), 1, 4);
    end
    expect_count("labels done on lane 0", count_done[0], 6);
    clear_logs();
  endtask

  task automatic test_credits();
    int beats;
    $display("test credits");
    pop_stall = 8'b0000_0001;
    beat(0, 1, 0, 0, 'h900);
    for (int i = 1; i < osd_pkg::SEG_CREDITS + 3; i++)
      beat(0, 0, 0, 0, 'h900 + i);
    beat(0, 0, 1, 1, 'h900 + osd_pkg::SEG_CREDITS + 3);
    beat(1, 1, 1, 0, 'h9f0);
    fork
      flush();
      begin
        clocks(100);
        expect_lane_beats(0, osd_pkg::SEG_CREDITS);
        expect_lane_beats(1, 0);
        if (seg_tready !== 1'b0)
          fail("stream not stalled by a lane without credits");
        pop_stall = '0;
      end
    join
    wait_idle();
    expect_lane_beats(0, osd_pkg::SEG_CREDITS + 4);
    for (int i = 0; i < osd_pkg::SEG_CREDITS + 4; i++)
      expect_beat(0, i, segment(i == osd_pkg::SEG_CREDITS + 3 ? 1 : 0, 'h900 + i), i == osd_pkg::SEG_CREDITS + 3, 0);
    expect_lane_beats(1, 1);
    clear_logs();

    // slow lanes: credits return one every five clocks
    pop_gap = 5;
    beats = 0;
    for (int b = 0; b < 3; b++) begin
      beat(b, 1, 0, 0, 'ha00 + 16 * b);
      for (int i = 1; i < 15; i++)
        beat(b, 0, i == 14, i / 4, 'ha00 + 16 * b + i);
    end
    flush();
    wait_idle();
    pop_gap = 1;
    for (int l = 0; l < 3; l++)
      expect_lane_beats(l, 15);
    clear_logs();
  endtask

  // Random mix of labels, strays, bad boxes, restarts and out-of-order beats.
  // Each box keeps a model of the intake's view; the lanes check credits and
  // label boundaries, and the tags of a box's forwarded beats must rise.
  task automatic test_random(input int beats_total);
    int  box_line [18];
    bit  box_open [18];
    int  tag;
    int  last_tag [18];
    int  lane_box_tag [8];
    $display("test random, %0d beats", beats_total);
    random_lanes = 1;
    valid_gaps = 1;
    busy_lag = 2;
    pop_gap = 3;
    tail_clocks = 30;
    tag = 1;
    for (int b = 0; b < 18; b++) begin
      box_open[b] = 0;
      box_line[b] = 0;
    end
    for (int i = 0; i < beats_total; i++) begin
      int b;
      int kind;
      b = $urandom_range(17, 0);
      kind = $urandom_range(99, 0);
      if (kind < 3) begin
        beat($urandom_range(31, 18), $urandom_range(1, 0), $urandom_range(1, 0), 0, tag);
      end else if (!box_open[b] || kind < 8) begin
        box_open[b] = 1;
        box_line[b] = $urandom_range(3, 0);
        beat(b, 1, 0, box_line[b], tag);
      end else if (kind < 12) begin
        beat(b, 0, 0, 0, tag);
      end else begin
        bit last;
        last = $urandom_range(5, 0) == 0;
        box_line[b] = box_line[b] + $urandom_range(1, 0);
        if (box_line[b] > 27)
          box_line[b] = 27;
        beat(b, 0, last, box_line[b], tag);
        if (last)
          box_open[b] = 0;
      end
      tag++;
    end
    for (int b = 0; b < 18; b++)
      if (box_open[b])
        beat(b, 0, 1, 27, tag++);
    flush();
    wait_idle();

    begin
      int forwarded;
      int starts;
      int errors;
      forwarded = 0;
      starts = 0;
      errors = 0;
      for (int l = 0; l < 8; l++) begin
        forwarded += lane_log[l].size();
        starts += count_start[l];
        errors += count_error[l];
      end
      $display("  forwarded %0d, labels %0d, lane errors %0d, stray %0d, no lane %0d, bad box %0d",
               forwarded, starts, errors, count_stray, count_no_lane, count_bad_box);
    end

    // label boundaries and tag order on each lane
    for (int l = 0; l < 8; l++) begin
      bit in_label;
      int previous;
      in_label = 0;
      previous = 0;
      for (int i = 0; i < lane_log[l].size(); i++) begin
        lane_beat_t entry;
        entry = lane_log[l][i];
        if (entry.data != EMPTY_SEGMENT) begin
          if (in_label && int'(entry.data[63:40]) <= previous)
            fail($sformatf("lane %0d: tags out of order", l));
          previous = int'(entry.data[63:40]);
        end
        in_label = !entry.last;
      end
      if (in_label)
        fail($sformatf("lane %0d: label left open", l));
      expect_count($sformatf("labels done on lane %0d", l), count_done[l], count_start[l]);
    end
    random_lanes = 0;
    valid_gaps = 0;
    busy_lag = 0;
    pop_gap = 1;
    tail_clocks = 40;
    clear_logs();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    reset_all();
    test_binding();
    test_held();
    test_no_lane();
    test_bad_box();
    test_out_of_order();
    test_restart();
    test_stray_after_reset();
    wait_idle();
    test_late_busy();
    test_credits();
    test_random(3000);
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
