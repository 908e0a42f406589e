// Top-level testbench of gazipur_osd
module osd_tb
  import osd_tb_pkg::*;
();

  timeunit 1ns;
  timeprecision 1ps;

  // labels of the case files
  localparam int LABEL_EMPTY = 18;
  localparam int LIVE_1 = 19;
  localparam int LIVE_2 = 20;
  localparam int LIVE_3 = 21;
  localparam int LIVE_63 = 22;
  localparam int LIVE_64 = 23;
  localparam int LIVE_127 = 24;
  localparam int LIVE_128 = 25;
  localparam int APEX = 26;
  localparam int LIVE_129 = 27;
  localparam int SLOPE_0P5 = 28;
  localparam int SLOPE_4 = 29;
  localparam int SLOPE_32 = 30;
  localparam int SLOPE_500 = 31;
  localparam int OVERLAP = 32;
  localparam int CLIPPED = 33;
  localparam int RELABEL_A = 34;
  localparam int RELABEL_B = 35;
  localparam int OUT_OF_ORDER = 36;
  localparam int RESTART_CUT = 37;
  localparam int SHORT_EDGES = 38;
  localparam int SHORT_HOLES = 39;
  localparam int LABELS_USED = 40;

  localparam int CYCLE_SLACK = 12;
  localparam int POLL_LIMIT = 40000;

  // clocks and resets
  real clock_ns = 0.888;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // ports
  logic         vin_valid;
  logic         vin_ready;
  logic [119:0] vin_data;
  logic [15:0]  vin_tag;
  logic         vin_sof;
  logic         vin_eol;
  logic         vout_valid;
  logic         vout_ready;
  logic [119:0] vout_data;
  logic         vout_sof;
  logic         vout_eol;
  logic         seg_tvalid;
  logic         seg_tready;
  logic [63:0]  seg_tdata;
  logic         seg_tuser;
  logic         seg_tlast;
  logic [4:0]   seg_tdest;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  gazipur_osd dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .vin_valid   (vin_valid),
    .vin_ready   (vin_ready),
    .vin_data    (vin_data),
    .vin_tag     (vin_tag),
    .vin_sof     (vin_sof),
    .vin_eol     (vin_eol),
    .vout_valid  (vout_valid),
    .vout_ready  (vout_ready),
    .vout_data   (vout_data),
    .vout_sof    (vout_sof),
    .vout_eol    (vout_eol),
    .seg_tvalid  (seg_tvalid),
    .seg_tready  (seg_tready),
    .seg_tdata   (seg_tdata),
    .seg_tuser   (seg_tuser),
    .seg_tlast   (seg_tlast),
    .seg_tdest   (seg_tdest),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  osd_tb_cases u_cases ();

  osd_tb_apb u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  osd_tb_seg u_seg (
    .clk        (clk),
    .seg_tvalid (seg_tvalid),
    .seg_tdata  (seg_tdata),
    .seg_tuser  (seg_tuser),
    .seg_tlast  (seg_tlast),
    .seg_tdest  (seg_tdest),
    .seg_tready (seg_tready)
  );

  box_view_t programmed_views [BOXES];

  osd_tb_video u_video (
    .clk              (clk),
    .vin_valid        (vin_valid),
    .vin_data         (vin_data),
    .vin_tag          (vin_tag),
    .vin_sof          (vin_sof),
    .vin_eol          (vin_eol),
    .vin_ready        (vin_ready),
    .vout_ready       (vout_ready),
    .programmed_views (programmed_views)
  );

  osd_tb_scoreboard u_score (
    .clk              (clk),
    .rst_n            (rst_n),
    .vin_valid        (vin_valid),
    .vin_ready        (vin_ready),
    .vin_data         (vin_data),
    .vin_tag          (vin_tag),
    .vin_sof          (vin_sof),
    .vin_eol          (vin_eol),
    .vout_valid       (vout_valid),
    .vout_ready       (vout_ready),
    .vout_data        (vout_data),
    .vout_sof         (vout_sof),
    .vout_eol         (vout_eol),
    .seg_tready       (seg_tready),
    .pclk             (pclk),
    .presetn          (presetn),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .programmed_views (programmed_views)
  );

  string test_name = "labels18";
  int seed = 1;
  int errors = 0;
  real watchdog_us = 400.0;

  // first beat of each label sent, by label
  int first_sequence [int];

  // lane busy bits seen while polling STATUS
  bit busy_seen [LANES];
  real busy_seen_ns [LANES];
  real idle_seen_ns [LANES];

  // fixed render latency of a label, from the empty label
  longint fixed_cycles = -1;

  logic [31:0] random_state;
  initial random_state = random_seed(32'd4);

  function automatic logic [31:0] draw();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  // The half period is rounded to the 1 ps precision.
  function automatic real core_period();
    real requested;
    requested = 0.8888;
    void'($value$plusargs("period_ns=%f", requested));
    return 2.0 * $rtoi(requested * 500.0 + 0.5) / 1000.0;
  endfunction

  // clocks
  initial begin
    clock_ns = core_period();
    forever #(clock_ns / 2.0) clk = ~clk;
  end

  // pclk runs at 10 ns with its own phase
  initial begin
    #3.71;
    forever #5.0 pclk = ~pclk;
  end

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    $display("ERROR: watchdog expired after %0.1f us in test %s", watchdog_us, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // ------------------------------------------------------------------
  // reporting

  function automatic void complain(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR: %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic string hex(input logic [31:0] value);
    return $sformatf("%08h", value);
  endfunction

  task automatic finish_run();
    int total;
    if (u_score.expected.size() != 0)
      complain($sformatf("%0d video beats never left vout", u_score.expected.size()));
    $display("probes: %0d clock gates, %0d register files, %0d lane sequencers", gate_probes, file_probes,
             label_probes);
    if (file_clock_faults != 0)
      complain($sformatf("%0d register file clock or mask faults, the first: %s", file_clock_faults,
                         first_file_fault));
    if (label_probes != 0 && label_gap_least != '1)
      $display("label probe: smallest gap from label_end to a later beat of the same lane: %0d clocks",
               label_gap_least);
    if (label_faults != 0) begin
      complain($sformatf("%0d lane label timing faults, the first: %s", label_faults, first_label_fault));
      foreach (label_fault_kinds[kind])
        $display("label probe: %0d x %s", label_fault_kinds[kind], kind);
    end
    total = errors + u_score.errors + u_apb.errors + u_cases.errors;
    $display("summary: test %s, %0d video beats in, %0d out, %0d box pixels (%0d with glyph), %0d APB accesses",
             test_name, u_score.beats_in, u_score.beats_out, u_score.box_pixels, u_score.glyph_pixels,
             u_apb.accesses);
    $display("summary: %0d errors, simulated %0.1f us", total, $realtime / 1000.0);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  logic idle_watch = 1'b0;
  logic [140:0] idle_core_outputs;
  logic [33:0] idle_apb_outputs;

  logic [140:0] core_outputs;
  assign core_outputs = {vin_ready, vout_valid, vout_data, vout_sof, vout_eol, seg_tready, scan_out};

  always @(posedge clk)
    if (idle_watch && core_outputs !== idle_core_outputs)
      complain("a core-domain output moved during the idle window");

  always @(posedge pclk)
    if (idle_watch && {apb_prdata, apb_pready, apb_pslverr} !== idle_apb_outputs)
      complain("an APB output moved during the idle window");

  // Test steps live in a class so that Verilator compiles each one once
  // instead of inlining it at every call.
  class osd_tb_test;

    // ------------------------------------------------------------------
    // registers

    // The scoreboard follows completed writes on the bus itself.
    task apb_raw(input logic write, input logic [11:0] address, input logic [31:0] data,
                 output logic [31:0] read_data, output logic slave_error, output logic aborted);
      u_apb.access(write, address, data, read_data, slave_error, aborted);
    endtask

    task reg_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] read_data;
      logic slave_error;
      logic aborted;
      apb_raw(1'b1, address, data, read_data, slave_error, aborted);
      if (aborted || slave_error)
        complain($sformatf("APB write 0x%03h: %s", address, choose(aborted, "no completion", "PSLVERR")));
    endtask

    task reg_read(input logic [11:0] address, output logic [31:0] data);
      logic slave_error;
      logic aborted;
      apb_raw(1'b0, address, '0, data, slave_error, aborted);
      if (aborted || slave_error)
        complain($sformatf("APB read 0x%03h: %s", address, choose(aborted, "no completion", "PSLVERR")));
    endtask

    task reg_expect(input logic [11:0] address, input logic [31:0] expected);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected)
        complain($sformatf("register 0x%03h reads %s, expected %s", address, hex(data), hex(expected)));
    endtask

    // every register and some unmapped addresses, against the shadow
    task check_all_registers(input bit reset_values);
      logic [11:0] unmapped [6] = '{12'h00C, 12'h03C, 12'h060, 12'h0FC, 12'h220, 12'hFFC};
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_STATUS, '0);
      if (reset_values) begin
        reg_expect(REG_ERROR, '0);
        for (int lane = 0; lane < LANES; lane++)
          reg_expect(12'(REG_LANE_CYCLES + 4 * lane), '0);
      end
      for (int box = 0; box < BOXES; box++)
        for (int index = POS; index <= PANEL; index++)
          reg_expect(box_reg_addr(box, index), reset_values ? '0 : u_score.programmed[box][index]);
      foreach (unmapped[i])
        reg_expect(unmapped[i], '0);
    endtask

    task expect_error(input logic [31:0] expected);
      logic [31:0] value;
      reg_read(REG_ERROR, value);
      if (value !== expected)
        complain($sformatf("ERROR register reads %s, expected %s", hex(value), hex(expected)));
      if (value != 0) begin
        reg_write(REG_ERROR, value);
        reg_expect(REG_ERROR, '0);
      end
    endtask

    // ERROR bits that a label's flags predict on its lane
    function logic [31:0] label_error_bits(input int label, input int lane);
      logic [15:0] flags;
      logic [31:0] bits;
      flags = u_cases.flags(label);
      bits = '0;
      if (flags[0] || flags[2])
        bits[lane] = 1'b1;
      if (flags[1])
        bits[ERROR_OVERFLOW + lane] = 1'b1;
      return bits;
    endfunction

    // ------------------------------------------------------------------
    // resets

    // Waits for the setup or the access phase of the next access. The bus
    // is idle for at least one pclk cycle between accesses, so a level left
    // over from the one before is not taken for it.
    task wait_new_access(input bit access_phase);
      if (access_phase) begin
        wait (apb_penable === 1'b0);
        wait (apb_penable === 1'b1);
      end else begin
        wait (apb_psel === 1'b0);
        wait (apb_psel === 1'b1);
      end
    endtask

    task core_reset_fall();
      @(negedge clk);
      #(clock_ns * 0.3);
      rst_n = 1'b0;
    endtask

    task core_reset_rise(input int clocks);
      #(clock_ns * clocks);
      rst_n = 1'b1;
    endtask

    // Polls until the core answers without PSLVERR and every lane has
    // finished its clear.
    task wait_core_ready();
      logic [31:0] data;
      logic slave_error;
      logic aborted;
      int tries;
      tries = 0;
      while (1) begin
        apb_raw(1'b0, REG_ID, '0, data, slave_error, aborted);
        if (aborted)
          complain("APB read of ID did not complete");
        if (!slave_error)
          break;
        tries++;
        if (tries == 500) begin
          complain("the core still answers PSLVERR long after reset");
          break;
        end
      end
      if (data !== ID_VALUE)
        complain($sformatf("ID reads %s after reset", hex(data)));
      poll_lanes_idle();
    endtask

    task start_up();
      rst_n = 1'b0;
      presetn = 1'b0;
      repeat (3) @(negedge pclk);
      #1.3;
      presetn = 1'b1;
      repeat (24) @(negedge clk);
      #(clock_ns * 0.3);
      rst_n = 1'b1;
      wait_core_ready();
    endtask

    // ------------------------------------------------------------------
    // labels

    task push_beat(input int label, input int index, input real release_ns = 0.0);
      int sequence_number;
      sequence_number = u_seg.push(u_cases.beat(label, index), release_ns);
      if (index == 0) begin
        first_sequence[label] = sequence_number;
        u_score.set_known(u_cases.box_of(label), 0);
      end
    endtask

    task send_label(input int label);
      for (int index = 0; index < u_cases.beat_count(label); index++)
        push_beat(label, index);
    endtask

    // round robin by beat, with at most max_open labels open
    task send_interleaved(input int labels[$], input int max_open);
      int open[$];
      int waiting[$];
      int next_beat [int];
      int turn;
      int label;
      waiting = labels;
      while (open.size() < max_open && waiting.size() > 0)
        open.push_back(waiting.pop_front());
      foreach (labels[i])
        next_beat[labels[i]] = 0;
      turn = 0;
      while (open.size() > 0) begin
        if (turn >= open.size())
          turn = 0;
        label = open[turn];
        push_beat(label, next_beat[label]);
        next_beat[label]++;
        if (next_beat[label] == u_cases.beat_count(label)) begin
          open.delete(turn);
          if (waiting.size() > 0)
            open.push_back(waiting.pop_front());
        end else begin
          turn++;
        end
      end
    endtask

    // start line of a beat, within the box
    function int start_line(input int label, input int index);
      logic [71:0] word;
      word = u_cases.beat(label, index);
      if (int'(word[17:13]) < u_cases.lines_of(label))
        return int'(word[17:13]);
      return u_cases.lines_of(label) - 1;
    endfunction

    // Paced DMA for the workload. Each beat is released a fixed lead before
    // its lane needs it, with the lane taking 2N + 128 clocks a line. Pass 0 of
    // line L reads the old edges and then takes the line's new segments, one a
    // clock, and it ends once a segment of a later line is in the buffer. The
    // lead lets a lane's input buffer (32 segments) fill during the line
    // before, so lanes that start glyph tops together do not wait on the one
    // shared stream. A beat sent much earlier would sit behind a full lane
    // buffer and stop the stream for every other lane. First beats go first,
    // so the lanes bind in the order of the list.
    task send_paced(input int labels[$]);
      // about one line of lead
      localparam int LEAD = 200;
      longint release_clock [int][int];
      longint line_start [int];
      int new_on_line [int];
      int next_beat [int];
      int remaining;
      int pick;
      longint best;
      int label;
      int line;
      int previous;
      int index_on_line;
      longint due;
      longint take;
      real base_ns;

      // release times in clocks from the start
      remaining = 0;
      foreach (labels[i]) begin
        label = labels[i];
        line_start.delete();
        new_on_line.delete();
        line_start[0] = 0;
        for (int l = 0; l < u_cases.lines_of(label); l++) begin
          line_start[l + 1] = line_start[l] + 2 * u_cases.line_live(label, l) + 128;
          new_on_line[l] = 0;
        end
        for (int index = 0; index < u_cases.beat_count(label); index++)
          new_on_line[start_line(label, index)]++;
        previous = 0;
        index_on_line = 0;
        for (int index = 0; index < u_cases.beat_count(label); index++) begin
          line = start_line(label, index);
          if (index > 0 && line != start_line(label, index - 1)) begin
            previous = start_line(label, index - 1);
            index_on_line = 0;
          end
          // A line's first segment is needed as pass 0 of the line before it
          // ends, the others one a clock after the line's old edges.
          due = line_start[previous] + u_cases.line_live(label, previous);
          take = line_start[line] + u_cases.line_live(label, line) - new_on_line[line] + index_on_line;
          if (index_on_line > 0 && take > due)
            due = take;
          due = due - LEAD;
          release_clock[i][index] = (index == 0 || due < 0) ? 2 * i : due + 2 * i;
          index_on_line++;
        end
        next_beat[i] = 0;
        remaining += u_cases.beat_count(label);
      end

      // merge by release time
      base_ns = $realtime;
      while (remaining > 0) begin
        pick = -1;
        best = 0;
        foreach (labels[i])
          if (next_beat[i] < u_cases.beat_count(labels[i]) && (pick < 0 || release_clock[i][next_beat[i]] < best)) begin
            pick = i;
            best = release_clock[i][next_beat[i]];
          end
        push_beat(labels[pick], next_beat[pick], base_ns + clock_ns * real'(best));
        next_beat[pick]++;
        remaining--;
      end
    endtask

    task take_image(input int label);
      int box;
      box = u_cases.box_of(label);
      for (int index = 0; index < LINE_WORDS * box_lines(box); index++)
        u_score.load_word(box, index, u_cases.image_word(label, index));
      u_score.set_known(box, 1);
    endtask

    // a label sent to another box of the same height holds the same image
    task take_image_to(input int label, input int box);
      for (int index = 0; index < LINE_WORDS * box_lines(box); index++)
        u_score.load_word(box, index, u_cases.image_word(label, index));
      u_score.set_known(box, 1);
    endtask

    // One edge left of pixel 0 over every subscanline of the box puts 256 into
    // pixel 0 on each line, so every pixel of the box gets coverage 15.
    function logic [71:0] fill_beat(input int box);
      logic [63:0] segment;
      segment = {24'hFD_8000, 22'd0, 7'd0, 7'(4 * box_lines(box) - 1), 1'b1, 3'b000};
      return {1'b0, 1'b1, 1'b1, 5'(box), segment};
    endfunction

    task wait_seg_idle();
      int clocks;
      clocks = 0;
      while (!u_seg.idle()) begin
        @(negedge clk);
        clocks++;
        if (clocks == 1000000) begin
          complain($sformatf("segment stream blocked with %0d beats left", u_seg.pending.size()));
          break;
        end
      end
    endtask

    // polls STATUS until no lane is busy, noting when each lane was seen busy
    task poll_lanes_idle();
      logic [31:0] status;
      real start_ns;
      foreach (busy_seen[lane]) begin
        busy_seen[lane] = 0;
        busy_seen_ns[lane] = 0.0;
        idle_seen_ns[lane] = -1.0;
      end
      for (int poll = 0; ; poll++) begin
        start_ns = $realtime;
        reg_read(REG_STATUS, status);
        if (status[31:8] != 0)
          complain($sformatf("STATUS reads %s, bits above 7 set", hex(status)));
        for (int lane = 0; lane < LANES; lane++)
          if (status[lane]) begin
            busy_seen[lane] = 1;
            busy_seen_ns[lane] = start_ns;
            idle_seen_ns[lane] = -1.0;
          end else if (idle_seen_ns[lane] < 0.0) begin
            idle_seen_ns[lane] = $realtime;
          end
        if (status[7:0] == 0)
          break;
        if (poll == POLL_LIMIT) begin
          complain($sformatf("lanes %08b still busy", status[7:0]));
          break;
        end
      end
    endtask

    task wait_lanes_idle();
      wait_seg_idle();
      repeat (16) @(negedge clk);
      poll_lanes_idle();
    endtask

    // LANE_CYCLES of a lane against the clocks the testbench saw
    task read_lane_cycles(input int lane, input int label, output longint cycles);
      logic [31:0] value;
      real begin_ns;
      real low;
      real high;
      reg_read(12'(REG_LANE_CYCLES + 4 * lane), value);
      cycles = longint'(value);
      if (!first_sequence.exists(label) || !u_seg.accept_ns.exists(first_sequence[label])) begin
        complain($sformatf("label %0d: first beat never accepted", label));
        return;
      end
      begin_ns = u_seg.accept_ns[first_sequence[label]];
      high = (idle_seen_ns[lane] - begin_ns) / clock_ns + CYCLE_SLACK;
      low = busy_seen[lane] ? (busy_seen_ns[lane] - begin_ns) / clock_ns - CYCLE_SLACK : 0.0;
      if (real'(cycles) < low || real'(cycles) > high)
        complain($sformatf("LANE_CYCLES_%0d = %0d, but the lane fell idle between %0.0f and %0.0f clocks", lane,
                           cycles, low, high));
    endtask

    // ------------------------------------------------------------------
    // boxes and frames

    function logic [31:0] glyph_colour(input int box);
      return {2'b00, 30'(mix(32'(box), 32'd1, 32'(seed)))};
    endfunction

    function logic [31:0] panel_colour(input int box);
      return {2'b00, 30'(mix(32'(box), 32'd2, 32'(seed)))};
    endfunction

    function logic [31:0] box_position(input int x, input int y);
      return {3'b000, 13'(y), 3'b000, 13'(x)};
    endfunction

    function logic [31:0] box_control(input bit enable, input bit opaque, input int window);
      return {24'h0, 4'(window), 2'b00, opaque, enable};
    endfunction

    task write_box(input int box, input logic [31:0] position, input logic [31:0] control,
                   input logic [31:0] glyph, input logic [31:0] panel);
      reg_write(box_reg_addr(box, POS), position);
      reg_write(box_reg_addr(box, CTRL), control);
      reg_write(box_reg_addr(box, GLYPH), glyph);
      reg_write(box_reg_addr(box, PANEL), panel);
    endtask

    function bit contains(input int list[$], input int value);
      foreach (list[i])
        if (list[i] == value)
          return 1;
      return 0;
    endfunction

    task disable_other_boxes(input int keep[$]);
      logic [31:0] control;
      for (int box = 0; box < BOXES; box++) begin
        control = u_score.programmed[box][CTRL];
        if (control[0] && !contains(keep, box))
          reg_write(box_reg_addr(box, CTRL), control & ~32'h1);
      end
    endtask

    // boxes in rows of the given number of columns, each row as high as its tallest box
    task place_grid(input int boxes[$], input int columns, output int width, output int height);
      int row_lines;
      int box;
      height = 0;
      width = LINE_PIXELS * ((boxes.size() < columns) ? boxes.size() : columns);
      for (int first = 0; first < boxes.size(); first += columns) begin
        row_lines = 0;
        for (int k = first; k < first + columns && k < boxes.size(); k++) begin
          box = boxes[k];
          if (box_lines(box) > row_lines)
            row_lines = box_lines(box);
          write_box(box, box_position(LINE_PIXELS * (k - first), height),
                    box_control(1'b1, box % 3 == 1, (7 * box + 3) % 16), glyph_colour(box), panel_colour(box));
        end
        height += row_lines;
      end
      disable_other_boxes(boxes);
    endtask

    task drain_video();
      int clocks;
      clocks = 0;
      while (u_score.expected.size() != 0 && clocks < 20000) begin
        @(negedge clk);
        clocks++;
      end
      if (u_score.expected.size() != 0)
        complain($sformatf("%0d video beats did not come out", u_score.expected.size()));
    endtask

    task start_video(input int width, input int height, input int mode, input int range);
      u_video.start_frame(width, height, mode, range);
    endtask

    task run_frame(input int width, input int height, input int mode, input int range);
      start_video(width, height, mode, range);
      u_video.wait_frames();
      drain_video();
    endtask

    // Shows every pixel of the boxes on one frame and compares it.
    task check_boxes(input int boxes[$], input int columns);
      int width;
      int height;
      place_grid(boxes, columns, width, height);
      u_score.clear_shown();
      run_frame(width, height, TAG_SELECT, 16);
      foreach (boxes[i])
        if (u_score.shown[boxes[i]] != LINE_PIXELS * box_lines(boxes[i]))
          complain($sformatf("box %0d: %0d of its pixels shown", boxes[i], u_score.shown[boxes[i]]));
    endtask

    // ------------------------------------------------------------------
    // checks at time zero

    // the compositor reference against the model's vectors
    task check_compositor_vectors();
      logic [191:0] vector;
      logic [127:0] registers;
      box_views_t views;
      int set;
      int box;
      logic [3:0] coverage;
      logic [29:0] result;
      int failures;
      failures = 0;
      for (int v = 0; v < u_cases.vector_count; v++) begin
        vector = u_cases.compose_vectors[v];
        set = int'(vector[191:184]);
        if (set >= u_cases.box_set_count) begin
          complain($sformatf("compositor vector %0d names box set %0d", v, set));
          continue;
        end
        for (int b = 0; b < BOXES; b++) begin
          registers = u_cases.box_set_line(set, b);
          views[b] = box_view(b, registers[127:96], registers[95:64], registers[63:32], registers[31:0]);
        end
        box = select_box(views, int'(vector[183:168]), int'(vector[167:152]), vector[147:144]);
        coverage = (box >= 0) ? vector[40 + 4 * box +: 4] : 4'd0;
        result = compose_pixel(views[(box < 0) ? 0 : box], box >= 0, vector[141:112], coverage);
        if (((box < 0) ? 8'hFF : 8'(box)) !== vector[39:32] || result !== vector[29:0]) begin
          failures++;
          if (failures <= 5)
            complain($sformatf("compositor vector %0d: box %0d pixel %08h, model box %0d pixel %08h", v, box,
                               result, vector[39:32], vector[29:0]));
        end
      end
      $display("compositor reference: %0d vectors, %0d differ from the model", u_cases.vector_count, failures);
      if (failures != 0)
        complain("compositor reference differs from the model");
    endtask

    // the label table that the runs rely on
    task check_label_table();
      int expected_box [LABELS_USED];
      for (int label = 0; label < BOXES; label++)
        expected_box[label] = label;
      expected_box[LABEL_EMPTY] = 0;
      expected_box[LIVE_1] = 1;
      expected_box[LIVE_2] = 2;
      expected_box[LIVE_3] = 4;
      expected_box[LIVE_63] = 5;
      expected_box[LIVE_64] = 6;
      expected_box[LIVE_127] = 7;
      expected_box[LIVE_128] = 16;
      expected_box[APEX] = 8;
      expected_box[LIVE_129] = 9;
      expected_box[SLOPE_0P5] = 10;
      expected_box[SLOPE_4] = 11;
      expected_box[SLOPE_32] = 12;
      expected_box[SLOPE_500] = 13;
      expected_box[OVERLAP] = 14;
      expected_box[CLIPPED] = 15;
      expected_box[RELABEL_A] = 3;
      expected_box[RELABEL_B] = 3;
      expected_box[OUT_OF_ORDER] = 2;
      expected_box[RESTART_CUT] = 5;
      expected_box[SHORT_EDGES] = 12;
      expected_box[SHORT_HOLES] = 13;
      if (u_cases.label_count < LABELS_USED) begin
        complain($sformatf("case files hold %0d labels, %0d needed", u_cases.label_count, LABELS_USED));
        return;
      end
      for (int label = 0; label < LABELS_USED; label++)
        if (u_cases.box_of(label) != expected_box[label])
          complain($sformatf("case label %0d is for box %0d, expected box %0d", label, u_cases.box_of(label),
                             expected_box[label]));
    endtask

    // ------------------------------------------------------------------
    // lanes: cycles against 2N + 128 a line

    // Labels sent back to back from idle bind lanes 0, 1, ... in order.
    // The cycle check against the bound is made on labels sent alone. With
    // other lanes finishing lines in the same clocks, the write crossbar may
    // delay a lane's last words by a clock or two.
    task run_batch(input int labels[$], input bit check_bound);
      logic [31:0] expected_error;
      longint cycles;
      longint bound;
      real percent;
      expected_error = '0;
      foreach (labels[k]) begin
        send_label(labels[k]);
        expected_error |= label_error_bits(labels[k], k);
      end
      wait_lanes_idle();
      foreach (labels[k]) begin
        read_lane_cycles(k, labels[k], cycles);
        if (labels[k] == LABEL_EMPTY && fixed_cycles < 0) begin
          fixed_cycles = cycles - 128 * u_cases.lines_of(LABEL_EMPTY);
          $display("lanes: empty label %0d cycles, fixed latency %0d cycles", cycles, fixed_cycles);
          if (fixed_cycles < 0 || fixed_cycles > 1000)
            complain($sformatf("fixed latency of %0d cycles", fixed_cycles));
        end
        if (labels[k] != LABEL_EMPTY) begin
          bound = fixed_cycles + u_cases.cycle_bound(labels[k]);
          percent = 100.0 * real'(cycles - fixed_cycles) / real'(u_cases.cycle_bound(labels[k]));
          $display("lanes: label %0d box %0d lane %0d N max %0d: %0d cycles, bound %0d (%0.2f%%)", labels[k],
                   u_cases.box_of(labels[k]), k, u_cases.max_live(labels[k]), cycles, bound, percent);
          if (check_bound && cycles > bound)
            complain($sformatf("label %0d took %0d cycles, bound %0d", labels[k], cycles, bound));
          if (cycles < 128 * u_cases.lines_of(labels[k]))
            complain($sformatf("label %0d took only %0d cycles", labels[k], cycles));
        end
      end
      expect_error(expected_error);
      foreach (labels[k])
        take_image(labels[k]);
    endtask

    task test_lanes();
      int cases[$];
      watchdog_us = 900.0;
      start_up();
      check_all_registers(1);

      run_batch('{LABEL_EMPTY}, 0);
      cases = '{LIVE_1, LIVE_2, LIVE_3, LIVE_63, LIVE_64, LIVE_127, LIVE_128, APEX, LIVE_129, SLOPE_0P5, SLOPE_4,
                SLOPE_32, SLOPE_500, OVERLAP, CLIPPED};
      foreach (cases[i])
        run_batch('{cases[i]}, 1);

      // the 129th edge drops on lane 0 while six other lanes render
      run_batch('{LIVE_129, SLOPE_0P5, SLOPE_4, SLOPE_32, SLOPE_500, OVERLAP, CLIPPED}, 0);

      check_boxes('{0, 1, 2, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16}, 4);

      render_under_reads();
      crossbar_contention();
    endtask

    // Eight lanes write while a frame of nine stacked boxes reads one word a
    // clock. All boxes share their base modulo 64, so reads and writes meet on
    // every bank of every slice. The lanes first render fill and empty labels,
    // started 20 clocks apart so that their writes spread over the frame's
    // reads, and then live_127, which takes entries 64 to 127 of every edge
    // list. Its last lines are empty over the fill before it, so a write that
    // waits behind a read and never lands shows.
    task render_under_reads();
      localparam int ROUNDS = 4;
      localparam int STAGGER = 20;
      int targets[$];
      int stack[$];
      logic [31:0] expected_error;
      targets = '{0, 1, 2, 3, 4, 5, 6, 7};
      stack = '{8, 9, 10, 11, 12, 13, 14, 15, 16};

      foreach (stack[k])
        write_box(stack[k], box_position(0, 0), box_control(1, 1'(k % 2), k), glyph_colour(stack[k]),
                  panel_colour(stack[k]));
      disable_other_boxes(stack);
      u_video.repeat_frames = 1;
      start_video(LINE_PIXELS, 32, TAG_HASH, 16);
      repeat (100) @(negedge clk);

      for (int round = 0; round < ROUNDS; round++) begin
        real base_ns;
        base_ns = $realtime;
        foreach (targets[k]) begin
          logic [71:0] word;
          word = ((ROUNDS - round) % 2 == 1) ? fill_beat(targets[k]) : u_cases.beat(LABEL_EMPTY, 0);
          word[68:64] = 5'(targets[k]);
          void'(u_seg.push(word, base_ns + clock_ns * real'(STAGGER * k)));
          u_score.set_known(targets[k], 0);
        end
        wait_lanes_idle();
      end

      expected_error = '0;
      foreach (targets[k])
        expected_error |= label_error_bits(LIVE_127, k);
      for (int index = 0; index < u_cases.beat_count(LIVE_127); index++)
        foreach (targets[k]) begin
          logic [71:0] word;
          word = u_cases.beat(LIVE_127, index);
          word[68:64] = 5'(targets[k]);
          void'(u_seg.push(word));
          if (index == 0)
            u_score.set_known(targets[k], 0);
        end
      wait_lanes_idle();
      u_video.repeat_frames = 0;
      u_video.wait_frames();
      drain_video();
      expect_error(expected_error);

      foreach (targets[k])
        take_image_to(LIVE_127, targets[k]);
      check_boxes(targets, 4);
    endtask

    // Bars over the even word columns of a box, from edges at x = 16k that
    // alternate +1 and -1 over every subscanline. Neighbouring overlay words
    // then differ in all 64 bits.
    function logic [71:0] bar_beat(input int box, input int edge_number);
      logic [63:0] segment;
      segment = {24'(16 * edge_number) << 14, 22'd0, 7'd0, 7'(4 * box_lines(box) - 1),
                 1'(edge_number % 2 == 0), 3'b000};
      return {1'b0, 1'(edge_number == 0), 1'b0, 5'(box), segment};
    endfunction

    // An edge on subscanline 0 only, at x = 511 + 63/64, adds 1 to pixel 511
    // or takes 1 away. Sent with alternating winding, a run of them leaves
    // coverage 0 there and only lengthens line 0.
    function logic [71:0] padding_beat(input int box, input int number);
      logic [63:0] segment;
      segment = {24'h7F_FF00, 22'd0, 7'd0, 7'd0, 1'(number % 2 == 0), 3'b000};
      return {1'b0, 1'b0, 1'b0, 5'(box), segment};
    endfunction

    task take_bars(input int box);
      for (int index = 0; index < LINE_WORDS * box_lines(box); index++)
        u_score.load_word(box, index, (index % 2 == 0) ? '1 : '0);
      u_score.set_known(box, 1);
    endtask

    // Lanes that resolve in the same clocks send their words to the same slice
    // of the write crossbar together, so most of them wait there while their
    // next words arrive behind. Each lane takes line 0's bars and, lane k of n,
    // n - 1 - k padding edges, and then the last beats come one a clock in lane
    // order. Line 0 costs 2N + 128, so the lane that ends pass 0 one clock
    // later has one edge fewer and every lane starts its resolve in the same
    // clock.
    task render_aligned(input int targets[$]);
      localparam int BAR_EDGES = 32;
      logic [71:0] word;
      foreach (targets[k]) begin
        for (int edge_number = 0; edge_number < BAR_EDGES - 1; edge_number++)
          void'(u_seg.push(bar_beat(targets[k], edge_number)));
        for (int number = 0; number < targets.size() - 1 - k; number++)
          void'(u_seg.push(padding_beat(targets[k], number)));
        u_score.set_known(targets[k], 0);
      end
      wait_seg_idle();
      repeat (64) @(negedge clk);
      foreach (targets[k]) begin
        word = bar_beat(targets[k], BAR_EDGES - 1);
        word[69] = 1'b1;
        void'(u_seg.push(word));
      end
      wait_lanes_idle();
      expect_error('0);
      foreach (targets[k])
        take_bars(targets[k]);
    endtask

    // Each slice's arbiter serves the lanes above its last winner first. With
    // all eight lanes aligned, lanes 4 to 7 are served last and wait. Four
    // aligned lanes then leave lane 3 as the last winner everywhere, so in the
    // next eight-lane round lanes 0 to 3 wait instead.
    task crossbar_contention();
      render_aligned('{8, 9, 10, 11, 12, 13, 14, 15});
      render_aligned('{0, 1, 2, 3});
      render_aligned('{0, 1, 2, 3, 4, 5, 6, 7});
      check_boxes('{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15}, 4);
    endtask

    // ------------------------------------------------------------------
    // labels18: eighteen labels, a ninth open label, a busy relabel

    task test_labels18();
      int texts[$];
      int open[$];
      int candidates[$];
      int chosen[$];
      logic [71:0] word;
      int opened;
      logic [31:0] expected_error;

      watchdog_us = 900.0;
      u_seg.noise_when_idle = 1;
      u_video.noise_when_idle = 1;
      start_up();
      check_all_registers(1);

      // stray beats after reset, and boxes past 17
      word = u_cases.beat(5, 1);
      word[70] = 1'b0;
      void'(u_seg.push(word));
      word = u_cases.beat(9, 2);
      word[70] = 1'b0;
      word[69] = 1'b1;
      void'(u_seg.push(word));
      word = u_cases.beat(2, 0);
      word[68:64] = 5'd18;
      void'(u_seg.push(word));
      word[68:64] = 5'd31;
      word[69] = 1'b1;
      void'(u_seg.push(word));
      wait_seg_idle();
      repeat (20) @(negedge clk);
      reg_expect(REG_STATUS, '0);
      reg_expect(REG_ERROR, 32'(1) << ERROR_STRAY | 32'(1) << ERROR_BAD_BOX);
      reg_write(REG_ERROR, 32'(1) << ERROR_STRAY);
      reg_expect(REG_ERROR, 32'(1) << ERROR_BAD_BOX);
      reg_write(REG_ERROR, 32'h0000_0000);
      reg_expect(REG_ERROR, 32'(1) << ERROR_BAD_BOX);
      reg_write(REG_ERROR, 32'hFFFF_FFFF);
      reg_expect(REG_ERROR, '0);

      // eighteen labels, interleaved, at most eight open
      for (int label = 0; label < BOXES; label++) begin
        if (u_cases.flags(label) != 0)
          complain($sformatf("text label %0d has flags %0h", label, u_cases.flags(label)));
        texts.push_back(label);
      end
      send_interleaved(texts, LANES);
      wait_lanes_idle();
      expect_error('0);
      foreach (texts[i])
        take_image(texts[i]);
      check_boxes(texts, 4);

      // Eight labels open at once, then a ninth (apex, box 8) that must be
      // dropped whole while box 8 keeps its text.
      candidates = '{LIVE_1, OUT_OF_ORDER, CLIPPED, LIVE_3, LIVE_63, LIVE_64, LIVE_127, LIVE_128};
      foreach (candidates[i])
        if (u_cases.beat_count(candidates[i]) > 1)
          open.push_back(candidates[i]);
      if (open.size() != LANES)
        complain("the case labels cannot fill eight lanes with open labels");
      foreach (open[k])
        for (int j = 0; j < k; j++)
          if (u_cases.box_of(open[j]) == u_cases.box_of(open[k]))
            complain("two of the eight open labels share a box");
      chosen = open;
      expected_error = 32'(1) << ERROR_NO_LANE;
      foreach (open[k])
        expected_error |= label_error_bits(open[k], k);
      begin
        int next_beat [int];
        int turn;
        int label;
        foreach (open[k])
          next_beat[open[k]] = 0;
        opened = 0;
        turn = 0;
        while (open.size() > 0) begin
          if (turn >= open.size())
            turn = 0;
          label = open[turn];
          push_beat(label, next_beat[label]);
          next_beat[label]++;
          if (next_beat[label] == 1) begin
            opened++;
            if (opened == LANES)
              for (int index = 0; index < u_cases.beat_count(APEX); index++)
                void'(u_seg.push(u_cases.beat(APEX, index)));
          end
          if (next_beat[label] == u_cases.beat_count(label))
            open.delete(turn);
          else
            turn++;
        end
      end
      wait_lanes_idle();
      expect_error(expected_error);
      foreach (chosen[i])
        take_image(chosen[i]);

      // relabel_b follows the long relabel_a at once while other lanes are
      // idle. It must wait for box 3 and win.
      if (u_cases.flags(RELABEL_A) != 0 || u_cases.flags(RELABEL_B) != 0)
        complain("relabel_a or relabel_b has flags set");
      send_label(RELABEL_A);
      send_label(RELABEL_B);
      wait_lanes_idle();
      expect_error('0);
      take_image(RELABEL_B);
      check_boxes('{1, 2, 3, 4, 5, 6, 7, 8, 15, 16}, 5);
    endtask

    // ------------------------------------------------------------------
    // windows: priority, window borders, panels, box set changes

    task test_windows();
      int shown_before [BOXES];
      watchdog_us = 600.0;
      u_video.noise_when_idle = 1;
      start_up();

      send_interleaved('{0, 1, 2, 3, 4, 5, 16}, LANES);
      wait_lanes_idle();
      expect_error('0);
      for (int label = 0; label <= 5; label++)
        take_image(label);
      take_image(16);

      // overlapping boxes of several windows, one disabled, one past the frame edge
      write_box(0, box_position(0, 0), box_control(1, 0, 3), glyph_colour(0), panel_colour(0));
      write_box(1, box_position(256, 8), box_control(1, 1, 5), glyph_colour(1), panel_colour(1));
      write_box(2, box_position(128, 16), box_control(1, 1, 3), glyph_colour(2), panel_colour(2));
      write_box(3, box_position(514, 20), box_control(1, 0, 7), glyph_colour(3), panel_colour(3));
      write_box(4, box_position(300, 2), box_control(0, 1, 5), glyph_colour(4), panel_colour(4));
      write_box(16, box_position(384, 24), box_control(1, 0, 5), glyph_colour(16), panel_colour(16));
      write_box(5, box_position(1000, 40), box_control(1, 1, 0), glyph_colour(5), panel_colour(5));
      u_score.clear_shown();
      run_frame(1024, 60, TAG_HASH, 8);
      run_frame(1024, 60, TAG_STRIPES, 8);
      for (int box = 0; box < BOXES; box++) begin
        shown_before[box] = u_score.shown[box];
        if ((box <= 3 || box == 5 || box == 16) && shown_before[box] == 0)
          complain($sformatf("box %0d never shown on the overlap frames", box));
      end
      if (u_score.shown[4] != 0)
        complain("disabled box 4 was selected by the reference");

      // box registers changed in mid-frame take effect at the next frame
      start_video(1024, 60, TAG_MIXED, 8);
      while (u_video.line < 20)
        @(negedge clk);
      write_box(0, box_position(64, 4), box_control(1, 1, 2), glyph_colour(9), panel_colour(9));
      reg_write(box_reg_addr(1, CTRL), box_control(0, 1, 5));
      reg_write(box_reg_addr(4, CTRL), box_control(1, 1, 5));
      reg_write(box_reg_addr(3, GLYPH), 32'h3FF0_0000);
      reg_write(box_reg_addr(16, CTRL), box_control(1, 1, 3));
      if (!u_video.running)
        complain("the frame ended before the box registers changed");
      u_video.wait_frames();
      drain_video();
      run_frame(1024, 60, TAG_HASH, 8);

      // seven boxes over one group: vin_ready is held, pixels stay right
      for (int box = 0; box <= 5; box++)
        write_box(box, box_position(64, 4), box_control(1, 1'(box % 2), box), glyph_colour(box), panel_colour(box));
      write_box(16, box_position(64, 4), box_control(1, 0, 6), glyph_colour(16), panel_colour(16));
      u_score.clear_shown();
      run_frame(768, 40, TAG_HASH, 8);
      for (int box = 0; box <= 5; box++)
        if (u_score.shown[box] == 0)
          complain($sformatf("box %0d never shown on the stacked frame", box));

      // the same stack, one window: the lowest box wins everywhere
      for (int box = 0; box <= 5; box++)
        reg_write(box_reg_addr(box, CTRL), box_control(1, 1'(box % 2), 9));
      reg_write(box_reg_addr(16, CTRL), box_control(1, 0, 9));
      u_score.clear_shown();
      run_frame(768, 40, TAG_STRIPES, 10);
      if (u_score.shown[0] == 0 || u_score.shown[1] != 0)
        complain("the stacked boxes of one window did not resolve to box 0");

      far_positions();
    endtask

    // Positions with high bits set: a frame of 8,224 lines two beats wide with
    // boxes across lines 256, 512 and on to 8,191, then three lines of 8,704
    // pixels with boxes across x = 1,024, 2,048 and on to 8,188. Box 5 sits
    // far out on both axes and stays off the narrow frame.
    task far_positions();
      int boxes[$];
      int tops[$];
      int lefts[$];
      boxes = '{0, 1, 2, 3, 4, 16};
      tops = '{240, 500, 1012, 2040, 4090, 8191};
      foreach (boxes[k])
        write_box(boxes[k], box_position(4 * (k % 2), tops[k]), box_control(1, 1'(k != 2), k + 1),
                  glyph_colour(boxes[k]), panel_colour(boxes[k]));
      write_box(5, box_position(8188, 8100), box_control(1, 1, 7), glyph_colour(5), panel_colour(5));
      u_score.clear_shown();
      run_frame(8, 8224, TAG_SELECT, 16);
      foreach (boxes[k])
        if (u_score.shown[boxes[k]] != (8 - 4 * (k % 2)) * box_lines(boxes[k]))
          complain($sformatf("box %0d at line %0d: %0d of the pixels of the tall frame shown", boxes[k], tops[k],
                             u_score.shown[boxes[k]]));

      lefts = '{1020, 2044, 4092, 6140, 8188};
      boxes = '{0, 1, 2, 3, 16};
      foreach (boxes[k])
        write_box(boxes[k], box_position(lefts[k], k % 3), box_control(1, 1'(k != 1), k + 1),
                  glyph_colour(boxes[k]), panel_colour(boxes[k]));
      write_box(4, box_position(8188, 3), box_control(1, 1, 6), glyph_colour(4), panel_colour(4));
      write_box(5, box_position(0, 8191), box_control(1, 1, 7), glyph_colour(5), panel_colour(5));
      u_score.clear_shown();
      run_frame(8704, 3, TAG_SELECT, 16);
      foreach (boxes[k])
        if (u_score.shown[boxes[k]] != LINE_PIXELS * (3 - k % 3))
          complain($sformatf("box %0d at x %0d: %0d of the pixels of the wide frame shown", boxes[k], lefts[k],
                             u_score.shown[boxes[k]]));
    endtask

    // ------------------------------------------------------------------
    // resets

    task start_background_video(input int boxes[$]);
      int width;
      int height;
      place_grid(boxes, 5, width, height);
      u_video.repeat_frames = 1;
      start_video(width, height, TAG_MIXED, 16);
    endtask

    // A write that meets a core reset may get PSLVERR and change nothing, or
    // complete and land. Landing before the reset, it is then cleared.
    task write_across_core_reset(input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] expected, output logic slave_error);
      logic [31:0] read_data;
      logic aborted;
      apb_raw(1'b1, address, data, read_data, slave_error, aborted);
      if (aborted)
        complain($sformatf("APB write 0x%03h around a core reset did not complete", address));
      expected = slave_error ? '0 : data & box_reg_mask((int'(address) % 16) / 4);
      $display("resets: write to 0x%03h %s", address, choose(slave_error, "got PSLVERR", "completed"));
    endtask

    // A core reset in mid-traffic: labels, video and an APB write are all in
    // flight when rst_n falls. new_labels wait in the stream through the reset.
    // On short pulses the APB write is still in its access phase when rst_n
    // rises and a second write follows it at once. On long ones, accesses
    // during the reset must end with PSLVERR, and a write starts in the first
    // pclk cycle after the release.
    task core_reset_in_traffic(input int clocks, input int in_flight[$], input bit flush_stream,
                               input int new_labels[$], input logic [11:0] next_address);
      logic [31:0] read_data;
      logic slave_error;
      logic aborted;
      logic [31:0] flight_expected;
      logic flight_error;
      logic [31:0] flight_value;
      logic [31:0] next_expected;
      logic [11:0] flight_address;
      flight_address = box_reg_addr(9, GLYPH);
      fork
        begin
          write_across_core_reset(flight_address, 32'h1555_5555, flight_expected, flight_error);
          if (clocks > 200) begin
            if (rst_n !== 1'b0)
              complain("the long core reset ended before the accesses inside it");
            apb_raw(1'b1, box_reg_addr(2, POS), 32'h0123_0456, read_data, slave_error, aborted);
            if (aborted || !slave_error)
              complain("APB write in the middle of a core reset did not end with PSLVERR");
            apb_raw(1'b0, REG_ID, '0, read_data, slave_error, aborted);
            if (aborted || !slave_error)
              complain("APB read in the middle of a core reset did not end with PSLVERR");
            wait (rst_n === 1'b1);
          end
          write_across_core_reset(next_address, 32'h2AAA_AAAA, next_expected, slave_error);
        end
        begin
          wait_new_access(1'b1);
          #4.0;
          core_reset_fall();
          u_video.abort();
          foreach (in_flight[i])
            u_score.set_known(u_cases.box_of(in_flight[i]), 0);
          fork
            core_reset_rise(clocks);

            // New beats and the next frame are offered only once the reset
            // has reached the ports, or they could be taken and then lost.
            begin
              for (int clock = 0; seg_tready !== 1'b0 || vin_ready !== 1'b0; clock++) begin
                if (clock == 30) begin
                  complain("seg_tready or vin_ready still 1 thirty clocks into a core reset");
                  break;
                end
                @(negedge clk);
              end
              if (flush_stream)
                u_seg.flush();
              foreach (new_labels[i])
                send_label(new_labels[i]);
            end
          join
          start_video(1024, 12, TAG_HASH, 16);
        end
      join
      $display("resets: rst_n was low for %0d clocks", clocks);

      wait_core_ready();
      u_video.wait_frames();
      drain_video();
      reg_read(flight_address, flight_value);
      if (flight_value !== '0 && (flight_error || flight_value !== flight_expected))
        complain($sformatf("the write in flight at the reset left %s after %s", hex(flight_value),
                           choose(flight_error, "PSLVERR", "OKAY")));
      u_score.note_write(flight_address, flight_value);
      reg_expect(next_address, next_expected);
      if (clocks > 200)
        reg_expect(box_reg_addr(2, POS), '0);
    endtask

    task test_resets();
      int no_labels[$];
      int count;
      logic [15:0] flags;
      logic [71:0] word;
      logic [31:0] read_data;
      logic slave_error;
      logic aborted;
      watchdog_us = 900.0;
      start_up();
      check_all_registers(1);

      send_interleaved('{8, 9, 10}, LANES);
      wait_lanes_idle();
      expect_error('0);
      take_image(8);
      take_image(9);
      take_image(10);

      // 1 clock: leftovers of boxes 3 and 5 go on after the reset and are
      // dropped, then box 7 opens and a middle beat of box 3 is dropped too
      start_background_video('{8, 9, 10});
      count = u_seg.accepted;
      send_interleaved('{3, 5}, LANES);
      while (u_seg.accepted < count + 9)
        @(negedge clk);
      word = u_cases.beat(3, u_cases.beat_count(3) / 2);
      core_reset_in_traffic(1, '{3, 5}, 0, no_labels, box_reg_addr(0, GLYPH));
      push_beat(7, 0);
      void'(u_seg.push(word));
      for (int index = 1; index < u_cases.beat_count(7); index++)
        push_beat(7, index);
      wait_lanes_idle();
      expect_error(32'(1) << ERROR_STRAY);
      take_image(7);

      // 20 clocks in mid-label: the next label starts in the first cycle after release
      start_background_video('{7, 8, 9, 10});
      send_label(11);
      while (u_seg.pending.size() > u_cases.beat_count(11) / 2)
        @(negedge clk);
      core_reset_in_traffic(20, '{11}, 1, '{6}, box_reg_addr(1, PANEL));
      wait_lanes_idle();
      expect_error('0);
      take_image(6);

      // 2,000 clocks, with APB accesses during the reset
      start_background_video('{6, 7, 8, 9, 10});
      send_label(12);
      while (u_seg.pending.size() > u_cases.beat_count(12) / 2)
        @(negedge clk);
      core_reset_in_traffic(2000, '{12}, 1, '{4}, box_reg_addr(17, POS));
      wait_lanes_idle();
      expect_error('0);
      take_image(4);

      // One-clock rst_n pulses at many points of an APB write. A write that
      // ends with PSLVERR changes nothing. One that ends without it was made
      // before the reset cleared it, or after the reset.
      for (int step = 0; step < 16; step++) begin
        logic [31:0] read_data;
        logic slave_error;
        logic aborted;
        logic [31:0] value;
        fork
          apb_raw(1'b1, box_reg_addr(9, GLYPH), 32'h1234_5678, read_data, slave_error, aborted);
          begin
            wait_new_access(1'b1);
            #(4.0 * step);
            core_reset_fall();
            core_reset_rise(1);
          end
        join
        wait_core_ready();
        reg_read(box_reg_addr(9, GLYPH), value);
        if (aborted || value !== '0 && (slave_error || value !== 32'h1234_5678))
          complain($sformatf("rst_n at step %0d of a write: BOX_GLYPH_9 reads %s after %s", step, hex(value),
                             choose(slave_error, "PSLVERR", "OKAY")));
        u_score.note_write(box_reg_addr(9, GLYPH), value);
      end

      // every register returns to its reset value after a quiet core reset
      for (int box = 0; box < BOXES; box++)
        write_box(box, 32'h1FFF_1FFF & mix(box, 5, seed), box_control(1, 1, box), 32'h3FFF_FFFF & mix(box, 6, seed),
                  32'h3FFF_FFFF & mix(box, 7, seed));
      word = u_cases.beat(0, 0);
      word[68:64] = 5'd20;
      void'(u_seg.push(word));
      wait_seg_idle();
      repeat (20) @(negedge pclk);
      core_reset_fall();
      core_reset_rise(5);
      wait_core_ready();
      check_all_registers(1);
      reg_write(REG_ID, '0);
      reg_write(REG_STATUS, 32'hFF);
      reg_write(12'(REG_LANE_CYCLES + 4), 32'h55);
      reg_write(12'h00C, '1);
      reg_write(12'h220, '1);
      check_all_registers(1);

      // presetn at several phases of an APB write, with the core busy
      start_background_video('{4, 6, 7, 8, 9, 10});
      send_label(13);
      for (int phase = 0; phase < 4; phase++) begin
        logic [11:0] address;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] value;
        address = box_reg_addr(phase, GLYPH);
        old_value = u_score.programmed[phase][GLYPH];
        new_value = 32'h3FFF_FFFF & mix(phase, 8, seed);
        fork
          apb_raw(1'b1, address, new_value, read_data, slave_error, aborted);
          begin
            wait_new_access(1'b0);
            case (phase)
              0: #2.0;
              1: begin
                @(negedge pclk);
                #7.0;
              end
              2: begin
                @(negedge pclk);
                repeat (2) @(negedge pclk);
                #3.0;
              end
              default: begin
                while (apb_pready !== 1'b1 && apb_psel === 1'b1)
                  @(negedge pclk);
                #1.0;
              end
            endcase
            presetn = 1'b0;
          end
        join
        repeat (2) @(posedge pclk);
        for (int cycle = 0; cycle < 3; cycle++) begin
          if (apb_pready !== 1'b0)
            complain("PREADY is not 0 while presetn is low");
          @(posedge pclk);
        end
        #2.3;
        presetn = 1'b1;
        reg_write(box_reg_addr(phase, PANEL), 32'h0ABC_0000 + phase);
        reg_read(address, value);
        // Before the setup phase is sampled the write cannot happen, and once
        // PREADY is high the core has made it. In between either is right.
        if (phase == 0 && value !== old_value || phase == 3 && value !== new_value ||
            value !== old_value && value !== new_value)
          complain($sformatf("presetn at phase %0d: BOX_GLYPH_%0d reads %s, old %s, written %s", phase, phase,
                             hex(value), hex(old_value), hex(new_value)));
        u_score.note_write(address, value);
        $display("resets: presetn at phase %0d, the write %s", phase,
                 choose(value === new_value, "landed", "was lost"));
      end
      u_video.repeat_frames = 0;
      u_video.wait_frames();
      drain_video();
      wait_lanes_idle();
      check_all_registers(0);
      expect_error('0);
      take_image(13);

      // a label restarted before its TLAST: ended, lane error, stream goes on
      flags = u_cases.flags(RESTART_CUT);
      if (!flags[2])
        complain("restart_cut is not marked as a label without tlast");
      send_label(RESTART_CUT);
      send_label(5);
      send_label(14);
      wait_lanes_idle();
      expect_error(label_error_bits(RESTART_CUT, 0));
      take_image(5);
      take_image(14);

      check_boxes('{4, 5, 6, 7, 8, 9, 10, 13, 14}, 5);
    endtask

    // ------------------------------------------------------------------
    // backpressure: gaps and stalls on every port

    task test_backpressure();
      int first[$];
      int second[$];
      int width;
      int height;
      logic [31:0] value;
      watchdog_us = 900.0;
      u_seg.gap_percent = 35;
      u_seg.noise_when_idle = 1;
      u_video.gap_percent = 30;
      u_video.stall_percent = 40;
      u_video.noise_when_idle = 1;
      u_apb.gap_max = 6;
      start_up();

      first = '{0, 1, 2, 3, 4, 5, 6, 7};
      second = '{8, 9, 10, 11};
      send_interleaved(first, LANES);
      wait_lanes_idle();
      expect_error('0);
      foreach (first[i])
        take_image(first[i]);

      // labels render behind a stalled frame, registers read back meanwhile
      place_grid(first, 4, width, height);
      u_score.clear_shown();
      start_video(width, height, TAG_SELECT, 16);
      send_interleaved(second, LANES);
      while (u_video.running) begin
        int box;
        int index;
        box = int'(draw() % BOXES);
        index = int'(draw() % 4);
        reg_read(box_reg_addr(box, index), value);
        if (value !== u_score.programmed[box][index])
          complain($sformatf("box %0d register %0d reads %s", box, index, hex(value)));
      end
      drain_video();
      foreach (first[i])
        if (u_score.shown[first[i]] != LINE_PIXELS * box_lines(first[i]))
          complain($sformatf("box %0d: %0d of its pixels shown", first[i], u_score.shown[first[i]]));
      wait_lanes_idle();
      expect_error('0);
      foreach (second[i])
        take_image(second[i]);

      place_grid('{8, 9, 10, 11, 0}, 5, width, height);
      run_frame(width, height, TAG_MIXED, 16);
      check_boxes(second, 4);
    endtask

    // ------------------------------------------------------------------
    // workload: eight lanes render while video streams at full rate

    task test_workload();
      int labels[$];
      int shown[$];
      int width;
      int height;
      real start_ns;
      real end_ns;
      real percent;
      real worst;
      longint cycles;
      int stalled;
      int beats;
      watchdog_us = 600.0;
      start_up();

      run_batch('{LABEL_EMPTY}, 0);

      shown = '{8, 9, 10, 11, 12, 13, 14, 15};
      send_interleaved(shown, LANES);
      wait_lanes_idle();
      expect_error('0);
      foreach (shown[i])
        take_image(shown[i]);
      place_grid(shown, 4, width, height);
      u_video.repeat_frames = 1;
      start_video(width, height, TAG_SELECT, 16);
      repeat (200) @(negedge clk);

      labels = '{0, 1, 2, 3, 4, 5, 6, 7};
      start_ns = $realtime;
      stalled = u_seg.stalled_clocks;
      beats = u_seg.accepted;
      send_paced(labels);
      wait_lanes_idle();
      end_ns = $realtime;
      $display("workload: %0d beats took %0d clocks, %0d of them stalled on seg_tready", u_seg.accepted - beats,
               $rtoi((end_ns - start_ns) / clock_ns), u_seg.stalled_clocks - stalled);
      u_video.repeat_frames = 0;
      u_video.wait_frames();
      drain_video();

      worst = 0.0;
      foreach (labels[k]) begin
        read_lane_cycles(k, labels[k], cycles);
        percent = 100.0 * real'(cycles - fixed_cycles) / real'(u_cases.cycle_bound(labels[k]));
        $display("workload: label %0d lane %0d: %0d cycles, fixed %0d, bound %0d (%0.2f%%)", labels[k], k, cycles,
                 fixed_cycles, u_cases.cycle_bound(labels[k]), percent);
        if (percent > worst)
          worst = percent;
      end
      expect_error('0);
      // Sign-off holds this figure to its limit. Lines where several lanes
      // take a burst of new segments in the same clocks share the stream's one
      // beat a clock, so the run itself judges only the contents.
      $display("FIGURE line_bound_pct %0.2f", worst);
      $display("FIGURE cycles %0d", $rtoi((end_ns - start_ns) / clock_ns));
      $display("FIGURE workload_start_ns %0.1f", start_ns);
      $display("FIGURE workload_ns %0.1f", end_ns);

      foreach (labels[i])
        take_image(labels[i]);
      check_boxes(labels, 4);
    endtask

    // ------------------------------------------------------------------
    // short_edges: short edges over every carry entry

    // Sends labels[k] to boxes[k] through its TDEST, one beat of each label in
    // turn. The first beats go first, so lane k renders labels[k].
    task send_retargeted(input int labels[$], input int boxes[$]);
      int longest;
      logic [71:0] word;
      longest = 0;
      foreach (labels[k])
        if (u_cases.beat_count(labels[k]) > longest)
          longest = u_cases.beat_count(labels[k]);
      for (int index = 0; index < longest; index++)
        foreach (labels[k])
          if (index < u_cases.beat_count(labels[k])) begin
            word = u_cases.beat(labels[k], index);
            word[68:64] = 5'(boxes[k]);
            void'(u_seg.push(word));
            if (index == 0)
              u_score.set_known(boxes[k], 0);
          end
    endtask

    // Each label is rendered alone on lane 0 and held to its bound, and then
    // by every lane in two rounds, while the other lanes render the other one.
    task test_short_edges();
      int boxes[$];
      int labels[$];
      watchdog_us = 300.0;
      start_up();

      run_batch('{LABEL_EMPTY}, 0);
      run_batch('{SHORT_EDGES}, 1);
      run_batch('{SHORT_HOLES}, 1);
      check_boxes('{12, 13}, 2);

      boxes = '{0, 1, 2, 3, 4, 5, 6, 7};
      for (int round = 0; round < 2; round++) begin
        labels.delete();
        foreach (boxes[k])
          labels.push_back(((k + round) % 2 == 0) ? SHORT_EDGES : SHORT_HOLES);
        send_retargeted(labels, boxes);
        wait_lanes_idle();
        expect_error('0);
        foreach (boxes[k])
          take_image_to(labels[k], boxes[k]);
        check_boxes(boxes, 4);
      end
    endtask

    // ------------------------------------------------------------------
    // idle: labels static, boxes enabled, nothing moving

    task test_idle();
      int boxes[$];
      int width;
      int height;
      real start_ns;
      watchdog_us = 300.0;
      start_up();

      boxes = '{0, 1, 2, 3};
      send_interleaved(boxes, LANES);
      wait_lanes_idle();
      expect_error('0);
      foreach (boxes[i])
        take_image(boxes[i]);
      place_grid(boxes, 4, width, height);
      repeat (100) @(negedge clk);

      idle_core_outputs = core_outputs;
      idle_apb_outputs = {apb_prdata, apb_pready, apb_pslverr};
      idle_watch = 1'b1;
      gates_watched = 1'b1;
      start_ns = $realtime;
      repeat (4000) @(negedge clk);
      idle_watch = 1'b0;
      gates_watched = 1'b0;
      // Each unit's clock gate must stay shut while the block is idle. Only a
      // run with the probes bound sees the gates.
      if (gate_edges != 0)
        complain($sformatf("%0d gated clock edges during the idle window, the first in %s", gate_edges,
                           first_gate));
      $display("FIGURE idle_start_ns %0.1f", start_ns);
      $display("FIGURE idle_end_ns %0.1f", $realtime);

      check_boxes(boxes, 4);
    endtask

  endclass

  initial begin
    osd_tb_test test;
    test = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    clock_ns = core_period();
    $display("test %s, seed %0d, core clock %0.4f ns", test_name, seed, clock_ns);

    u_cases.load();
    if (u_cases.errors == 0) begin
      test.check_label_table();
      test.check_compositor_vectors();
    end
    if (errors != 0 || u_cases.errors != 0)
      finish_run();

    case (test_name)
      "lanes": test.test_lanes();
      "labels18": test.test_labels18();
      "windows": test.test_windows();
      "resets": test.test_resets();
      "backpressure": test.test_backpressure();
      "workload": test.test_workload();
      "idle": test.test_idle();
      "short_edges": test.test_short_edges();
      default: complain($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(negedge clk);
    finish_run();
  end

endmodule
