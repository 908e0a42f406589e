// Unit testbench of osd_compositor, with a model of the slices' read path.
// Runs: +test=random (with +seed=N), dense, divide, throughput.
`timescale 1ns/1ps

module osd_compositor_tb;

  typedef struct packed {
    logic [119:0] data;
    logic [15:0]  tag;
    logic         sof;
    logic         eol;
  } beat_t;

  typedef struct packed {
    logic [119:0] data;
    logic         sof;
    logic         eol;
  } pixels_t;

  localparam int LOWEST_NUMERATOR = 7;
  localparam int HIGHEST_NUMERATOR = 1023 * 15 + 7;

  // clock and reset
  real period_ns = 0.8888;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // design ports
  logic              vin_valid = 1'b0;
  logic              vin_ready;
  logic [119:0]      vin_data = '0;
  logic [15:0]       vin_tag = '0;
  logic              vin_sof = 1'b0;
  logic              vin_eol = 1'b0;
  logic              vout_valid;
  logic              vout_ready = 1'b0;
  logic [119:0]      vout_data;
  logic              vout_sof;
  logic              vout_eol;
  logic [17:0][12:0] box_x = '0;
  logic [17:0][12:0] box_y = '0;
  logic [17:0]       box_enable = '0;
  logic [17:0]       box_opaque = '0;
  logic [17:0][3:0]  box_window = '0;
  logic [17:0][29:0] box_glyph = '0;
  logic [17:0][29:0] box_panel = '0;
  logic [7:0]        bank_rd_valid;
  logic [10:0]       bank_rd_addr;
  logic [7:0]        rd_valid = '0;
  logic [7:0][63:0]  rd_data = '0;

  osd_compositor dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .vin_valid    (vin_valid),
    .vin_ready    (vin_ready),
    .vin_data     (vin_data),
    .vin_tag      (vin_tag),
    .vin_sof      (vin_sof),
    .vin_eol      (vin_eol),
    .vout_valid   (vout_valid),
    .vout_ready   (vout_ready),
    .vout_data    (vout_data),
    .vout_sof     (vout_sof),
    .vout_eol     (vout_eol),
    .box_x        (box_x),
    .box_y        (box_y),
    .box_enable   (box_enable),
    .box_opaque   (box_opaque),
    .box_window   (box_window),
    .box_glyph    (box_glyph),
    .box_panel    (box_panel),
    .bank_rd_valid(bank_rd_valid),
    .bank_rd_addr (bank_rd_addr),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data)
  );

  // The bench drives and samples on the falling edge, so a value it drives
  // is the one the design samples at the next rising edge.
  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // overlay memory and slice read path, bank_rd_* to rd_* in five edges
  logic [63:0] overlay [16384];
  logic [4:0]  pipe_valid [8];
  logic [10:0] pipe_addr [8][5];
  int          reads = 0;

  always @(negedge clk) begin
    for (int s = 0; s < 8; s++) begin
      rd_valid[s] <= pipe_valid[s][4];
      rd_data[s] <= pipe_valid[s][4] ? overlay[{pipe_addr[s][4], 3'(s)}] : 64'd0;
      for (int k = 4; k > 0; k--) begin
        pipe_valid[s][k] = pipe_valid[s][k - 1];
        pipe_addr[s][k] = pipe_addr[s][k - 1];
      end
      pipe_valid[s][0] = rst_n && bank_rd_valid[s];
      pipe_addr[s][0] = bank_rd_addr;
    end
    if (rst_n && $countones(bank_rd_valid) > 1) begin
      fail($sformatf("more than one read in a clock: %b", bank_rd_valid));
    end
    if (rst_n && bank_rd_valid != 8'd0) begin
      reads++;
    end
  end

  initial begin
    for (int s = 0; s < 8; s++) begin
      pipe_valid[s] = 5'd0;
    end
  end

  // reference: active set, position, expected beats
  logic [17:0][12:0] active_x;
  logic [17:0][12:0] active_y;
  logic [17:0]       active_enable = '0;
  logic [17:0]       active_opaque;
  logic [17:0][3:0]  active_window;
  logic [17:0][29:0] active_glyph;
  logic [17:0][29:0] active_panel;
  int                ref_x = 0;
  int                ref_y = 0;
  pixels_t           expected [$];
  bit                numerator_seen [HIGHEST_NUMERATOR + 1];
  int                shown_pixels = 0;

  function automatic int box_base(input int b);
    return (b < 16) ? 896 * b : 14336 + 1024 * (b - 16);
  endfunction

  function automatic logic [29:0] blend_pixel(input int px, input int py, input logic [3:0] tag,
                                              input logic [29:0] pixel);
    int          bx;
    int          by;
    int          height;
    int          word;
    int          c;
    int          numerator;
    logic [29:0] base;
    logic [29:0] result;
    for (int b = 0; b < 18; b++) begin
      bx = int'(active_x[b]) & ~3;
      by = int'(active_y[b]);
      height = (b < 16) ? 28 : 32;
      if (active_enable[b] && active_window[b] == tag && px >= bx && px < bx + 512 &&
          py >= by && py < by + height) begin
        word = box_base(b) + 32 * (py - by) + ((px - bx) >> 4);
        c = int'(overlay[word][4 * ((px - bx) & 15) +: 4]);
        base = active_opaque[b] ? active_panel[b] : pixel;
        for (int ch = 0; ch < 3; ch++) begin
          numerator = int'(base[10 * ch +: 10]) * (15 - c) + int'(active_glyph[b][10 * ch +: 10]) * c + 7;
          numerator_seen[numerator] = 1'b1;
          result[10 * ch +: 10] = 10'(numerator / 15);
        end
        shown_pixels++;
        return result;
      end
    end
    for (int ch = 0; ch < 3; ch++) begin
      numerator_seen[int'(pixel[10 * ch +: 10]) * 15 + 7] = 1'b1;
    end
    return pixel;
  endfunction

  function automatic void accept_beat(input beat_t beat);
    pixels_t out;
    if (beat.sof) begin
      active_x = box_x;
      active_y = box_y;
      active_enable = box_enable;
      active_opaque = box_opaque;
      active_window = box_window;
      active_glyph = box_glyph;
      active_panel = box_panel;
      ref_x = 0;
      ref_y = 0;
    end
    for (int i = 0; i < 4; i++) begin
      out.data[30 * i +: 30] = blend_pixel(ref_x + i, ref_y, beat.tag[4 * i +: 4], beat.data[30 * i +: 30]);
    end
    out.sof = beat.sof;
    out.eol = beat.eol;
    expected.push_back(out);
    if (beat.eol) begin
      ref_x = 0;
      ref_y++;
    end else begin
      ref_x += 4;
    end
  endfunction

  // video source
  beat_t send [$];
  int    valid_percent = 100;
  int    ready_percent = 100;
  int    ready_burst = 0;
  bit    vin_took = 1'b0;
  beat_t taken;
  int    beats_in = 0;
  longint first_in_cycle = -1;
  longint last_in_cycle = -1;

  // box register changes, never between a vin_sof beat and the second beat after it
  int    change_per_mille = 0;
  int    frozen_beats = 0;
  int    changes = 0;

  // output check
  bit      vout_took = 1'b0;
  pixels_t vout_seen;
  int      beats_out = 0;
  longint  last_progress = 0;

  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (cycle > 2 && (vin_ready !== 1'b0 || vout_valid !== 1'b0)) begin
        fail("vin_ready or vout_valid high in reset");
      end
    end else begin
      // input beat taken at the last rising edge
      if (vin_took) begin
        taken = send.pop_front();
        accept_beat(taken);
        beats_in++;
        if (first_in_cycle < 0) begin
          first_in_cycle = cycle;
        end
        last_in_cycle = cycle;
        if (taken.sof) begin
          frozen_beats = 3;
        end
        if (frozen_beats > 0) begin
          frozen_beats--;
        end
        last_progress = cycle;
      end
      if (!vin_valid || vin_took) begin
        if (send.size() > 0 && $urandom_range(99) < valid_percent) begin
          vin_valid <= 1'b1;
          {vin_data, vin_tag, vin_sof, vin_eol} <= send[0];
        end else begin
          vin_valid <= 1'b0;
          {vin_data, vin_tag, vin_sof, vin_eol} <= {$urandom, $urandom, $urandom, $urandom, $urandom};
        end
      end

      // output beat taken at the last rising edge
      if (vout_took) begin
        if (expected.size() == 0) begin
          fail("output beat with none expected");
        end else if (expected[0] !== vout_seen) begin
          fail($sformatf("beat %0d: got %h sof %b eol %b, expected %h sof %b eol %b", beats_out,
                         vout_seen.data, vout_seen.sof, vout_seen.eol,
                         expected[0].data, expected[0].sof, expected[0].eol));
          void'(expected.pop_front());
        end else begin
          void'(expected.pop_front());
        end
        beats_out++;
        last_progress = cycle;
      end
      if (ready_burst > 0) begin
        ready_burst--;
        vout_ready <= 1'b0;
      end else if (ready_percent < 100 && $urandom_range(999) < 4) begin
        ready_burst = $urandom_range(40);
        vout_ready <= 1'b0;
      end else begin
        vout_ready <= ($urandom_range(99) < ready_percent);
      end

      // box register changes in mid-frame
      if (frozen_beats == 0 && change_per_mille > 0 && $urandom_range(999) < change_per_mille) begin
        randomize_box($urandom_range(17));
        changes++;
      end
    end
  end

  // handshakes seen just before the rising edge
  always @(posedge clk) begin
    vin_took <= vin_valid && vin_ready && rst_n;
    vout_took <= vout_valid && vout_ready && rst_n;
    vout_seen <= {vout_data, vout_sof, vout_eol};
  end

  // box settings
  logic [3:0] window_choices [$];
  int         frame_width = 1100;
  int         frame_height = 40;

  function automatic logic [29:0] random_colour();
    return {10'($urandom), 10'($urandom), 10'($urandom)};
  endfunction

  function automatic void randomize_box(input int b);
    box_x[b] = 13'($urandom_range(frame_width + 64));
    box_y[b] = 13'($urandom_range(frame_height + 4));
    box_enable[b] = ($urandom_range(99) < 80);
    box_opaque[b] = $urandom_range(1);
    box_window[b] = window_choices[$urandom_range(window_choices.size() - 1)];
    box_glyph[b] = random_colour();
    box_panel[b] = random_colour();
  endfunction

  // overlay words: many empty and full pixels, the rest random
  function automatic void fill_overlay();
    logic [63:0] word;
    for (int w = 0; w < 16384; w++) begin
      for (int n = 0; n < 16; n++) begin
        case ($urandom_range(9))
          0, 1, 2: word[4 * n +: 4] = 4'd0;
          3, 4, 5: word[4 * n +: 4] = 4'd15;
          default: word[4 * n +: 4] = 4'($urandom);
        endcase
      end
      overlay[w] = word;
    end
  endfunction

  // Frame of lines of the given widths in beats. Tags run in stretches that
  // end at any pixel, so window borders fall inside beats.
  function automatic void queue_frame(input int widths [$], input int tag_top);
    beat_t      beat;
    logic [3:0] tag;
    int         run;
    tag = 4'd0;
    run = 0;
    for (int y = 0; y < widths.size(); y++) begin
      for (int x = 0; x < widths[y]; x++) begin
        beat.data = {$urandom, $urandom, $urandom, $urandom};
        for (int i = 0; i < 4; i++) begin
          if (run == 0) begin
            tag = 4'($urandom_range(tag_top));
            run = $urandom_range(24) + 1;
          end
          run--;
          beat.tag[4 * i +: 4] = tag;
        end
        beat.sof = (y == 0 && x == 0);
        beat.eol = (x == widths[y] - 1);
        send.push_back(beat);
      end
    end
  endfunction

  function automatic void queue_plain_frame(input int width, input int height, input int tag_top);
    int widths [$];
    for (int y = 0; y < height; y++) begin
      widths.push_back(width / 4);
    end
    queue_frame(widths, tag_top);
  endfunction

  task automatic wait_idle(input int limit);
    longint start;
    start = cycle;
    while ((send.size() > 0 || expected.size() > 0) && cycle - last_progress < limit) begin
      @(negedge clk);
    end
    if (send.size() > 0 || expected.size() > 0) begin
      fail($sformatf("no progress for %0d cycles, %0d beats to send, %0d expected",
                     limit, send.size(), expected.size()));
      send.delete();
      expected.delete();
    end
    repeat (40) @(negedge clk);
  endtask

  // tests
  task automatic test_random();
    int widths [$];
    window_choices = '{4'd0, 4'd1, 4'd2, 4'd3};
    fill_overlay();
    for (int frame = 0; frame < 6; frame++) begin
      case (frame)
        0, 3: begin
          frame_width = 1100;
          frame_height = 40;
        end
        1: begin
          frame_width = 256;
          frame_height = 20;
        end
        default: begin
          frame_width = 520;
          frame_height = 36;
        end
      endcase
      for (int b = 0; b < 18; b++) begin
        randomize_box(b);
      end
      box_enable = '0;
      for (int n = $urandom_range(17); n >= 0; n--) begin
        box_enable[$urandom_range(17)] = 1'b1;
      end
      valid_percent = (frame == 0) ? 100 : 40 + $urandom_range(60);
      ready_percent = (frame == 0) ? 100 : 50 + $urandom_range(50);
      change_per_mille = (frame >= 3) ? 3 : 0;
      if (frame == 4) begin
        widths.delete();
        for (int y = 0; y < 30; y++) begin
          widths.push_back($urandom_range(140) + 1);
        end
        queue_frame(widths, 4);
      end else begin
        queue_plain_frame(frame_width, frame_height, 4);
      end
      // tiny frames back to back
      if (frame == 2) begin
        widths = '{1};
        queue_frame(widths, 4);
        widths = '{2, 1};
        queue_frame(widths, 4);
        widths = '{1, 1, 3};
        queue_frame(widths, 4);
      end
      if (frame == 1 || frame == 5) begin
        wait_idle(20000);
      end
    end
    wait_idle(20000);
  endtask

  task automatic test_dense();
    window_choices = '{4'd0};
    fill_overlay();
    frame_width = 640;
    frame_height = 40;
    for (int b = 0; b < 18; b++) begin
      randomize_box(b);
      box_x[b] = 13'($urandom_range(100));
      box_y[b] = 13'($urandom_range(8));
      box_enable[b] = 1'b1;
      box_window[b] = 4'(b);
    end
    valid_percent = 90;
    ready_percent = 80;
    queue_plain_frame(frame_width, frame_height, 15);
    wait_idle(40000);
    // same windows: lower boxes hide higher ones
    for (int b = 0; b < 18; b++) begin
      box_window[b] = 4'($urandom_range(3));
    end
    queue_plain_frame(frame_width, frame_height, 4);
    wait_idle(40000);
  endtask

  // Coverage 14 everywhere makes the numerator base + 14 glyph + 7. Glyph
  // values 73 k (k = 0 to 14) and 1023 with every base reach 7 to 15,352.
  task automatic test_divide();
    beat_t beat;
    int    glyph_values [16];
    int    found;
    for (int k = 0; k < 15; k++) begin
      glyph_values[k] = 73 * k;
    end
    glyph_values[15] = 1023;
    for (int w = 0; w < 16384; w++) begin
      overlay[w] = 64'heeee_eeee_eeee_eeee;
    end
    box_enable = '0;
    for (int b = 0; b < 6; b++) begin
      box_x[b] = 13'(512 * (b % 2));
      box_y[b] = 13'(2 * (b / 2));
      box_enable[b] = 1'b1;
      box_opaque[b] = 1'b0;
      box_window[b] = 4'(1 + b / 2);
      for (int ch = 0; ch < 3; ch++) begin
        box_glyph[b][10 * ch +: 10] = (3 * b + ch < 16) ? 10'(glyph_values[3 * b + ch]) : 10'd0;
      end
    end
    valid_percent = 100;
    ready_percent = 100;
    for (int y = 0; y < 6; y++) begin
      for (int x = 0; x < 256; x++) begin
        for (int i = 0; i < 4; i++) begin
          for (int ch = 0; ch < 3; ch++) begin
            beat.data[30 * i + 10 * ch +: 10] = 10'(4 * x + i + 512 * (y % 2));
          end
          beat.tag[4 * i +: 4] = 4'(1 + y / 2);
        end
        beat.sof = (x == 0 && y == 0);
        beat.eol = (x == 255);
        send.push_back(beat);
      end
    end
    wait_idle(20000);
    found = 0;
    for (int n = LOWEST_NUMERATOR; n <= HIGHEST_NUMERATOR; n++) begin
      found += numerator_seen[n];
    end
    $display("numerators checked: %0d of %0d (%0d to %0d)", found,
             HIGHEST_NUMERATOR - LOWEST_NUMERATOR + 1, LOWEST_NUMERATOR, HIGHEST_NUMERATOR);
    if (found != HIGHEST_NUMERATOR - LOWEST_NUMERATOR + 1) begin
      fail("not every numerator was checked");
    end
  endtask

  // Boxes over one stretch of line, video always valid, vout always ready.
  task automatic test_throughput();
    int    counts [5] = '{1, 2, 4, 5, 4};
    int    groups;
    string layout;
    window_choices = '{4'd0};
    fill_overlay();
    valid_percent = 100;
    ready_percent = 100;
    for (int run = 0; run < 5; run++) begin
      box_enable = '0;
      for (int b = 0; b < counts[run]; b++) begin
        box_x[b] = (run == 4) ? 13'(16 * b + 4 * b) : 13'd0;
        box_y[b] = 13'd0;
        box_enable[b] = 1'b1;
        box_window[b] = 4'(b);
        box_opaque[b] = 1'b0;
        box_glyph[b] = random_colour();
      end
      first_in_cycle = -1;
      queue_plain_frame(512, 28, 4);
      groups = send.size();
      wait_idle(20000);
      layout = (run == 4) ? "staggered" : "aligned";
      $display("throughput: %0d boxes, %s, %0d beats in %0d clocks, %0.3f beats a clock", counts[run],
               layout, groups, last_in_cycle - first_in_cycle + 1,
               real'(groups) / real'(last_in_cycle - first_in_cycle + 1));
    end
  endtask

  // main sequence
  string  test = "random";
  int     seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (12) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);
    case (test)
      "random": test_random();
      "dense": test_dense();
      "divide": test_divide();
      "throughput": test_throughput();
      default: fail({"unknown test ", test});
    endcase
    $display("beats in %0d, beats out %0d, pixels with a box %0d, reads %0d, register changes %0d",
             beats_in, beats_out, shown_pixels, reads, changes);
    if (errors == 0 && beats_out == beats_in && beats_in > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(period_ns * 2000000.0);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
