// Slice testbench: bank traffic against a cycle model, and labels through the lane ports

// Filled by the probes that the project's probe check binds into the clock
// gate cells and register files. Sign-off binds none.
package osd_slice_tb_pkg;

  bit          gates_watched;
  int unsigned gate_probes;
  int unsigned gate_edges;
  string       first_gate;
  int unsigned file_probes;
  int unsigned file_clock_faults;
  string       first_file_fault;

endpackage

module osd_slice_tb;
  import osd_slice_tb_pkg::*;

  // clock
  real period_ns;
  logic clk;

  initial begin
    period_ns = 0.8888;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0 * 1ns) clk = ~clk;
  end

  // device under test
  logic        rst_n;
  logic        seg_valid;
  logic        seg_ready;
  logic [63:0] seg_data;
  logic        seg_last;
  logic [4:0]  seg_box;
  logic        wr_valid;
  logic        wr_ready;
  logic [13:0] wr_addr;
  logic [63:0] wr_data;
  logic        bank_wr_valid;
  logic        bank_wr_ready;
  logic [10:0] bank_wr_addr;
  logic [63:0] bank_wr_data;
  logic        bank_rd_valid;
  logic [10:0] bank_rd_addr;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        lane_busy;
  logic        lane_overflow;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;

  osd_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .seg_valid    (seg_valid),
    .seg_ready    (seg_ready),
    .seg_data     (seg_data),
    .seg_last     (seg_last),
    .seg_box      (seg_box),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .bank_wr_valid(bank_wr_valid),
    .bank_wr_ready(bank_wr_ready),
    .bank_wr_addr (bank_wr_addr),
    .bank_wr_data (bank_wr_data),
    .bank_rd_valid(bank_rd_valid),
    .bank_rd_addr (bank_rd_addr),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .lane_busy    (lane_busy),
    .lane_overflow(lane_overflow),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // error reporting
  int errors;
  longint cycle;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // bank side cycle model
  // Stepped on every rising edge from the inputs the bench drove before it;
  // its outputs are compared with the slice after the edge.
  logic        model_rst_n_q;
  logic        model_rd_valid;
  logic [10:0] model_rd_addr;
  logic        model_wr_valid;
  logic [10:0] model_wr_addr;
  logic [63:0] model_wr_data;
  logic [74:0] model_buffer [$];
  logic        model_slot_valid [8];
  logic [7:0]  model_slot_row [8];
  logic [63:0] model_slot_data [8];
  logic        model_request [8];
  logic        model_request_write [8];
  logic [7:0]  model_request_row [8];
  logic [63:0] model_request_data [8];
  logic [63:0] model_memory [2048];
  logic        model_sram_valid;
  logic [63:0] model_sram_data;
  logic        model_return_valid;
  logic [63:0] model_return_data;
  logic        model_rd_valid_out;
  logic [63:0] model_rd_data_out;
  logic        model_credit_out;

  initial begin
    model_rst_n_q = 1'b0;
    model_rd_valid = 1'b0;
    model_rd_addr = '0;
    model_wr_valid = 1'b0;
    model_wr_addr = '0;
    model_wr_data = '0;
    model_sram_valid = 1'b0;
    model_sram_data = '0;
    model_return_valid = 1'b0;
    model_return_data = '0;
    model_rd_valid_out = 1'b0;
    model_rd_data_out = '0;
    model_credit_out = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      model_slot_valid[bank] = 1'b0;
      model_slot_row[bank] = '0;
      model_slot_data[bank] = '0;
      model_request[bank] = 1'b0;
      model_request_write[bank] = 1'b0;
      model_request_row[bank] = '0;
      model_request_data[bank] = '0;
    end
    for (int word = 0; word < 2048; word++) begin
      model_memory[word] = '0;
    end
  end

  always @(posedge clk) begin
    logic        reset_active;
    logic        head_valid;
    logic [10:0] head_addr;
    logic [63:0] head_data;
    logic        pop;
    logic        read_here;
    logic        write_here;
    logic        accept;
    logic        issue_write;
    logic        sram_valid;
    logic [63:0] sram_data;

    reset_active = !model_rst_n_q;
    model_rst_n_q = rst_n;

    head_valid = model_buffer.size() != 0;
    head_addr = head_valid ? model_buffer[0][74:64] : '0;
    head_data = head_valid ? model_buffer[0][63:0] : '0;

    // output registers
    pop = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      read_here = model_rd_valid && (model_rd_addr[2:0] == 3'(bank));
      write_here = head_valid && (head_addr[2:0] == 3'(bank));
      if (write_here && !(read_here && model_slot_valid[bank])) begin
        pop = 1'b1;
      end
    end
    model_rd_valid_out = reset_active ? 1'b0 : model_return_valid;
    model_rd_data_out = reset_active ? 64'd0 : model_return_data;
    model_credit_out = reset_active ? 1'b0 : pop;

    // read data register
    model_return_valid = reset_active ? 1'b0 : model_sram_valid;
    model_return_data = model_sram_data;

    // banks act on the request registers, also in reset
    sram_valid = 1'b0;
    sram_data = '0;
    for (int bank = 0; bank < 8; bank++) begin
      if (model_request[bank] && model_request_write[bank]) begin
        model_memory[{model_request_row[bank], 3'(bank)}] = model_request_data[bank];
      end else if (model_request[bank]) begin
        sram_valid = 1'b1;
        sram_data = model_memory[{model_request_row[bank], 3'(bank)}];
      end
    end
    model_sram_valid = reset_active ? 1'b0 : sram_valid;
    model_sram_data = reset_active ? 64'd0 : sram_data;

    // controllers
    for (int bank = 0; bank < 8; bank++) begin
      read_here = model_rd_valid && (model_rd_addr[2:0] == 3'(bank));
      write_here = head_valid && (head_addr[2:0] == 3'(bank));
      accept = write_here && !(read_here && model_slot_valid[bank]);
      issue_write = !read_here && (model_slot_valid[bank] || write_here);
      model_request[bank] = !reset_active && (read_here || issue_write);
      model_request_write[bank] = !reset_active && issue_write;
      if (read_here) begin
        model_request_row[bank] = model_rd_addr[10:3];
      end else if (issue_write && model_slot_valid[bank]) begin
        model_request_row[bank] = model_slot_row[bank];
        model_request_data[bank] = model_slot_data[bank];
      end else if (issue_write) begin
        model_request_row[bank] = head_addr[10:3];
        model_request_data[bank] = head_data;
      end
      if (reset_active) begin
        model_slot_valid[bank] = 1'b0;
      end else if (accept && (read_here || model_slot_valid[bank])) begin
        model_slot_valid[bank] = 1'b1;
        model_slot_row[bank] = head_addr[10:3];
        model_slot_data[bank] = head_data;
      end else if (issue_write) begin
        model_slot_valid[bank] = 1'b0;
      end
    end

    // bank-write buffer
    if (reset_active) begin
      model_buffer.delete();
    end else begin
      if (pop) begin
        void'(model_buffer.pop_front());
      end
      if (model_wr_valid) begin
        model_buffer.push_back({model_wr_addr, model_wr_data});
      end
      if (model_buffer.size() > 4) begin
        fail("bank-write buffer holds more than 4 beats");
      end
    end

    // input registers
    model_rd_valid = bank_rd_valid;
    model_rd_addr = bank_rd_addr;
    model_wr_valid = bank_wr_valid;
    model_wr_addr = bank_wr_addr;
    model_wr_data = bank_wr_data;
  end

  // bank port checks
  logic check_banks;

  always @(negedge clk) begin
    if (check_banks) begin
      if (rd_valid !== model_rd_valid_out) begin
        fail($sformatf("rd_valid %b, model %b", rd_valid, model_rd_valid_out));
      end else if (rd_valid && rd_data !== model_rd_data_out) begin
        fail($sformatf("rd_data %h, model %h", rd_data, model_rd_data_out));
      end
      if (!rd_valid && rd_data !== 64'd0) begin
        fail($sformatf("rd_data %h while rd_valid is 0", rd_data));
      end
      if (bank_wr_ready !== model_credit_out) begin
        fail($sformatf("bank_wr_ready %b, model %b", bank_wr_ready, model_credit_out));
      end
    end
  end

  // read latency and known read data
  // Each sampled read is queued with the edge that sampled it and, where the
  // bench knows it, the word it must return.
  longint      read_issue_cycle [$];
  logic        read_issue_known [$];
  logic [63:0] read_issue_word [$];
  logic [10:0] read_issue_addr [$];
  logic        read_expect_known;
  logic [63:0] read_expect_word;
  longint      last_reset_cycle;
  int          reads_returned;

  always @(posedge clk) begin
    if (!rst_n) begin
      last_reset_cycle <= cycle;
    end else if (bank_rd_valid) begin
      read_issue_cycle.push_back(cycle + 1);
      read_issue_known.push_back(read_expect_known);
      read_issue_word.push_back(read_expect_word);
      read_issue_addr.push_back(bank_rd_addr);
    end
  end

  always @(negedge clk) begin
    logic        due;
    logic        known;
    logic [63:0] word;
    due = (read_issue_cycle.size() != 0) && (cycle - read_issue_cycle[0] >= 4);
    if (check_banks && rd_valid === 1'b1) begin
      reads_returned++;
      if (!due) begin
        fail("rd_valid earlier than 4 clocks after a read");
      end else begin
        if (cycle - read_issue_cycle[0] != 4) begin
          fail($sformatf("read returned %0d clocks after the slice sampled it", cycle - read_issue_cycle[0]));
        end
        known = read_issue_known[0];
        word = read_issue_word[0];
        if (known && rd_data !== word) begin
          fail($sformatf("rd_data %h, expected %h (address %0d)", rd_data, word, read_issue_addr[0]));
        end
      end
    end else if (due && cycle - last_reset_cycle > 8) begin
      fail("read not returned 4 clocks after the slice sampled it");
    end
    if (due) begin
      void'(read_issue_cycle.pop_front());
      void'(read_issue_known.pop_front());
      void'(read_issue_word.pop_front());
      void'(read_issue_addr.pop_front());
    end
  end

  // bank write sender: credits and the last value written to each word
  int          bank_credits;
  int          bank_writes_sent;
  int          bank_credits_returned;
  logic [63:0] last_written [2048];

  always @(posedge clk) begin
    if (!rst_n) begin
      bank_credits <= 4;
    end else begin
      bank_credits <= bank_credits - ((bank_wr_valid === 1'b1) ? 1 : 0) + ((bank_wr_ready === 1'b1) ? 1 : 0);
      if (bank_wr_ready === 1'b1) begin
        bank_credits_returned <= bank_credits_returned + 1;
      end
    end
  end

  always @(negedge clk) begin
    if (bank_credits > 4) begin
      fail($sformatf("bank write credits %0d above 4", bank_credits));
    end
  end

  task automatic idle_banks();
    bank_wr_valid = 1'b0;
    bank_rd_valid = 1'b0;
  endtask

  // drives one cycle of bank traffic; call at a falling edge
  task automatic drive_banks(input logic do_read, input logic [10:0] read_addr,
                             input logic do_write, input logic [10:0] write_addr,
                             input logic [63:0] write_data);
    bank_rd_valid = do_read && rst_n;
    bank_rd_addr = read_addr;
    bank_wr_valid = do_write && rst_n && (bank_credits > 0);
    bank_wr_addr = write_addr;
    bank_wr_data = write_data;
    read_expect_known = 1'b0;
    if (bank_wr_valid) begin
      bank_writes_sent++;
      last_written[write_addr] = write_data;
    end
  endtask

  task automatic drive_read(input logic [10:0] read_addr, input logic [63:0] expected);
    drive_banks(1'b1, read_addr, 1'b0, '0, '0);
    read_expect_known = 1'b1;
    read_expect_word = expected;
  endtask

  task automatic drain_banks();
    int timeout;
    @(negedge clk);
    idle_banks();
    timeout = 0;
    while ((bank_credits < 4 || read_issue_cycle.size() != 0) && timeout < 100) begin
      @(negedge clk);
      timeout++;
    end
    repeat (4) @(negedge clk);
    if (bank_credits != 4) begin
      fail($sformatf("bank write credits %0d after draining", bank_credits));
    end
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // hot addresses in banks 2 and 5 make reads and writes meet
  function automatic logic [10:0] pick_addr(input int hot_percent);
    logic [10:0] addr;
    if (int'($urandom_range(99)) < hot_percent) begin
      addr = {5'($urandom_range(3)), 3'd0, ($urandom_range(1) == 0) ? 3'd2 : 3'd5};
    end else begin
      addr = 11'($urandom());
    end
    return addr;
  endfunction

  // fill every word so that later reads have a known value
  task automatic fill_banks();
    int word;
    word = 0;
    while (word < 2048) begin
      @(negedge clk);
      drive_banks(1'b0, '0, 1'b1, 11'(word), random_word());
      if (bank_wr_valid) begin
        word++;
      end
    end
    drain_banks();
  endtask

  // a read and a write to one word sampled together: the read sees the old word
  task automatic same_word_test();
    logic [10:0] addr;
    logic [63:0] new_word;
    for (int trial = 0; trial < 16; trial++) begin
      addr = 11'($urandom());
      new_word = ~last_written[addr];
      @(negedge clk);
      read_expect_word = last_written[addr];
      drive_banks(1'b1, addr, 1'b1, addr, new_word);
      read_expect_known = 1'b1;
      @(negedge clk);
      idle_banks();
      drain_banks();
      @(negedge clk);
      drive_read(addr, new_word);
      @(negedge clk);
      idle_banks();
      drain_banks();
    end
  endtask

  // reads on one bank every clock hold its writes back
  task automatic priority_test();
    logic [2:0]  bank;
    logic [10:0] write_addr [5];
    logic [63:0] old_word [5];
    logic [63:0] new_word [5];
    int          returned_before;
    int          sent;
    bank = 3'($urandom());
    for (int index = 0; index < 5; index++) begin
      write_addr[index] = {8'(index * 37 + 5), bank};
      old_word[index] = last_written[write_addr[index]];
      new_word[index] = random_word();
    end
    returned_before = bank_credits_returned;
    sent = 0;
    for (int step = 0; step < 40; step++) begin
      @(negedge clk);
      read_expect_word = old_word[step % 5];
      drive_banks(1'b1, write_addr[step % 5], sent < 5, write_addr[sent % 5], new_word[sent % 5]);
      read_expect_known = 1'b1;
      if (bank_wr_valid) begin
        sent++;
      end
    end
    if (sent != 5) begin
      fail($sformatf("only %0d of 5 writes sent under reads", sent));
    end
    if (bank_credits_returned - returned_before != 1) begin
      fail($sformatf("%0d credits returned while reads held the bank, expected 1", bank_credits_returned - returned_before));
    end
    drain_banks();
    for (int index = 0; index < 5; index++) begin
      @(negedge clk);
      drive_read(write_addr[index], new_word[index]);
    end
    drain_banks();
  endtask

  // random traffic; a negative rate is drawn again every 500 clocks
  task automatic random_test(input int cycles, input int read_rate, input int write_rate, input int hot_rate);
    int read_percent;
    int write_percent;
    int hot_percent;
    for (int step = 0; step < cycles; step++) begin
      if (step % 500 == 0) begin
        read_percent = (read_rate < 0) ? $urandom_range(100) : read_rate;
        write_percent = (write_rate < 0) ? $urandom_range(100) : write_rate;
        hot_percent = (hot_rate < 0) ? $urandom_range(80) : hot_rate;
      end
      @(negedge clk);
      drive_banks(int'($urandom_range(99)) < read_percent, pick_addr(hot_percent),
                  int'($urandom_range(99)) < write_percent, pick_addr(hot_percent), random_word());
    end
    drain_banks();
  endtask

  // every word read back must hold its last write, or the model's word
  task automatic readback_test(input logic against_last_written);
    for (int word = 0; word < 2048; word++) begin
      @(negedge clk);
      drive_read(11'(word), last_written[word]);
      read_expect_known = against_last_written;
    end
    drain_banks();
  endtask

  // segment sender and write receiver
  int          seg_credits;
  int          wr_held;
  int          wr_credits_pending;
  int          wr_beats;
  int          overflow_pulses;
  logic [13:0] wr_expected_addr;
  logic        wr_expect_zero;
  logic        wr_saw_nonzero;
  int          wr_release_percent;
  logic        wr_checked;
  logic [13:0] expect_addr [$];
  logic [63:0] expect_data [$];
  longint      last_word_cycle;

  always @(posedge clk) begin
    if (!rst_n) begin
      seg_credits <= osd_pkg::SEG_CREDITS;
    end else begin
      seg_credits <= seg_credits - ((seg_valid === 1'b1) ? 1 : 0) + ((seg_ready === 1'b1) ? 1 : 0);
    end
  end

  always @(negedge clk) begin
    if (seg_credits > osd_pkg::SEG_CREDITS) begin
      fail($sformatf("segment credits %0d above %0d", seg_credits, osd_pkg::SEG_CREDITS));
    end
  end

  // Beats are counted when seen and released one a clock at random; each
  // release is one wr_ready pulse.
  always @(negedge clk) begin
    if (!rst_n) begin
      wr_held = 0;
      wr_ready = 1'b0;
    end else begin
      if (wr_ready) begin
        wr_held--;
      end
      if (wr_valid === 1'b1) begin
        wr_held++;
        wr_beats++;
        if (wr_checked) begin
          if (expect_addr.size() == 0) begin
            fail($sformatf("wr_ beat at %0d with no word expected", wr_addr));
          end else begin
            if (wr_addr !== expect_addr[0]) begin
              fail($sformatf("wr_addr %0d, expected %0d", wr_addr, expect_addr[0]));
            end else if (wr_data !== expect_data[0]) begin
              fail($sformatf("wr_data %h at %0d, expected %h", wr_data, wr_addr, expect_data[0]));
            end
            void'(expect_addr.pop_front());
            void'(expect_data.pop_front());
            if (expect_addr.size() == 0) begin
              last_word_cycle = cycle;
            end
          end
        end else if (wr_addr !== wr_expected_addr) begin
          fail($sformatf("wr_addr %0d, expected %0d", wr_addr, wr_expected_addr));
        end
        if (wr_expect_zero && wr_data !== 64'd0) begin
          fail($sformatf("wr_data %h for an empty label", wr_data));
        end
        if (wr_data !== 64'd0) begin
          wr_saw_nonzero = 1'b1;
        end
        wr_expected_addr++;
      end
      if (wr_held > 4) begin
        fail("more than 4 write beats outstanding");
      end
      wr_ready = (wr_held > 0) && (int'($urandom_range(99)) < wr_release_percent);
    end
    if (lane_overflow === 1'b1) begin
      overflow_pulses++;
    end
  end

  task automatic wait_lane_idle(input int limit);
    int waited;
    waited = 0;
    while (lane_busy !== 1'b0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (lane_busy !== 1'b0) begin
      fail("lane_busy did not fall");
    end
  endtask

  function automatic logic [63:0] segment(input int x_pixels, input int slope, input int y0, input int y1, input logic dir);
    return {24'(x_pixels << 14), 22'(slope), 7'(y0), 7'(y1), dir, 3'd0};
  endfunction

  task automatic send_label(input logic [4:0] box, input logic [63:0] beats [$], input logic expect_zero);
    int lines;
    int sent;
    logic busy_seen;
    lines = (box < 16) ? 28 : 32;
    wr_expected_addr = (box < 16) ? 14'(896 * box) : 14'(14336 + 1024 * (int'(box) - 16));
    wr_expect_zero = expect_zero;
    wr_saw_nonzero = 1'b0;
    wr_beats = 0;
    overflow_pulses = 0;
    sent = 0;
    busy_seen = 1'b0;
    while (sent < beats.size()) begin
      @(negedge clk);
      if (lane_busy === 1'b1) begin
        busy_seen = 1'b1;
      end
      seg_valid = (seg_credits > 0) && ($urandom_range(3) != 0);
      seg_data = beats[sent];
      seg_box = box;
      seg_last = (sent == beats.size() - 1);
      if (seg_valid) begin
        sent++;
      end
    end
    @(negedge clk);
    seg_valid = 1'b0;
    seg_last = 1'b0;
    repeat (4) begin
      @(negedge clk);
      if (lane_busy === 1'b1) begin
        busy_seen = 1'b1;
      end
    end
    if (!busy_seen) begin
      fail("lane_busy did not rise for a label");
    end
    wait_lane_idle(200000);
    // busy falls once the last word has left; the credits come back after it
    repeat (64) begin
      if (wr_held != 0) begin
        @(negedge clk);
      end
    end
    if (wr_held != 0) begin
      fail("write credits still out 64 clocks after lane_busy fell");
    end
    if (wr_beats != lines * 32) begin
      fail($sformatf("label on box %0d wrote %0d words, expected %0d", box, wr_beats, lines * 32));
    end
    if (!expect_zero && !wr_saw_nonzero) begin
      fail("label with edges wrote only zeros");
    end
    $display("label on box %0d: %0d words, %0d overflow pulses", box, wr_beats, overflow_pulses);
    repeat (4) @(negedge clk);
    if (seg_credits != osd_pkg::SEG_CREDITS) begin
      fail($sformatf("segment credits %0d after the label", seg_credits));
    end
  endtask

  task automatic label_test();
    logic [63:0] beats [$];

    // rectangle on box 3
    beats.delete();
    beats.push_back(segment(10, 0, 0, 20, 1'b1));
    beats.push_back(segment(40, 0, 0, 20, 1'b0));
    wr_release_percent = 60;
    send_label(5'd3, beats, 1'b0);
    if (overflow_pulses != 0) begin
      fail("lane_overflow pulsed for two edges");
    end

    // empty label on box 17
    beats.delete();
    beats.push_back(segment(5, 0, 9, 3, 1'b1));
    wr_release_percent = 20;
    send_label(5'd17, beats, 1'b1);

    // 129 edges live on line 0 of box 0: one is dropped
    beats.delete();
    for (int edge_index = 0; edge_index < 129; edge_index++) begin
      beats.push_back(segment(2 * edge_index + 1, 0, 0, 3, edge_index[0]));
    end
    wr_release_percent = 90;
    send_label(5'd0, beats, 1'b0);
    if (overflow_pulses != 1) begin
      fail($sformatf("%0d lane_overflow pulses, expected 1", overflow_pulses));
    end
  endtask

  // reference lane: exact words of a label, queued for the checked receiver
  // Returns the number of segments that the 128-edge limit drops.
  function automatic int expect_label(input logic [4:0] box, input logic [63:0] beats [$]);
    int          lines;
    int          last_sub;
    longint      edge_x [$];
    longint      edge_slope [$];
    int          edge_y0 [$];
    int          edge_y1 [$];
    int          edge_weight [$];
    int          active [$];
    int          kept [$];
    int          cursor;
    int          drops;
    logic [15:0] sums [512];
    logic [15:0] running;
    logic [15:0] magnitude;
    int          clipped;
    int          level;
    longint      x;
    longint      pixel;
    int          fraction;
    logic [13:0] base;
    logic [63:0] word;

    lines = (box < 16) ? 28 : 32;
    last_sub = 4 * lines - 1;
    base = (box < 16) ? 14'(896 * box) : 14'(14336 + 1024 * (int'(box) - 16));
    foreach (beats[index]) begin
      if (beats[index][10:4] >= beats[index][17:11] && int'(beats[index][17:11]) <= last_sub) begin
        edge_x.push_back(longint'(signed'(beats[index][63:40])));
        edge_slope.push_back(longint'(signed'(beats[index][39:18])));
        edge_y0.push_back(int'(beats[index][17:11]));
        edge_y1.push_back((int'(beats[index][10:4]) > last_sub) ? last_sub : int'(beats[index][10:4]));
        edge_weight.push_back(beats[index][3] ? 1 : -1);
      end
    end

    cursor = 0;
    drops = 0;
    for (int line = 0; line < lines; line++) begin
      kept.delete();
      foreach (active[position]) begin
        if (edge_y1[active[position]] >= 4 * line) begin
          kept.push_back(active[position]);
        end
      end
      active = kept;
      while (cursor < edge_x.size() && (edge_y0[cursor] >> 2) == line) begin
        if (active.size() >= 128) begin
          drops++;
        end else begin
          active.push_back(cursor);
        end
        cursor++;
      end

      // crossings
      for (int p = 0; p < 512; p++) begin
        sums[p] = '0;
      end
      foreach (active[position]) begin
        int e;
        e = active[position];
        for (int sub = 4 * line; sub <= 4 * line + 3; sub++) begin
          if (sub >= edge_y0[e] && sub <= edge_y1[e]) begin
            x = edge_x[e] + longint'(sub - edge_y0[e]) * edge_slope[e];
            pixel = x >>> 14;
            fraction = int'((x >> 8) & 63);
            if (pixel < 0) begin
              sums[0] = sums[0] + 16'(64 * edge_weight[e]);
            end else if (pixel <= 511) begin
              sums[pixel] = sums[pixel] + 16'(edge_weight[e] * (64 - fraction));
              if (pixel < 511) begin
                sums[pixel + 1] = sums[pixel + 1] + 16'(edge_weight[e] * fraction);
              end
            end
          end
        end
      end

      // resolve and pack
      running = '0;
      for (int column = 0; column < 32; column++) begin
        word = '0;
        for (int i = 0; i < 16; i++) begin
          running = running + sums[16 * column + i];
          magnitude = running[15] ? -running : running;
          clipped = (int'(magnitude) > 256) ? 256 : int'(magnitude);
          level = (clipped * 15 + 128) >> 8;
          word[4 * i +: 4] = 4'(level);
        end
        expect_addr.push_back(base + 14'(32 * line + column));
        expect_data.push_back(word);
      end
    end
    return drops;
  endfunction

  // Streams beats[first..] with random gaps; the beat at the end of the
  // queue carries seg_last.
  task automatic stream_beats(input logic [4:0] box, input logic [63:0] beats [$], input int first);
    int sent;
    sent = first;
    while (sent < beats.size()) begin
      @(negedge clk);
      seg_valid = (seg_credits > 0) && ($urandom_range(3) != 0);
      seg_data = beats[sent];
      seg_box = box;
      seg_last = (sent == beats.size() - 1);
      if (seg_valid) begin
        sent++;
      end
    end
    @(negedge clk);
    seg_valid = 1'b0;
    seg_last = 1'b0;
  endtask

  // Sends beats[0] so that it reaches the lane a given number of clocks after
  // the clock in which the previous label's last word leaves the lane. The
  // timing rests on the last words coming every four clocks, which holds while
  // the receiver returns every credit at once; the check below sees it held.
  task automatic send_after_last_word(input logic [4:0] box, input logic [63:0] beats [$], input int offset);
    longint drive_cycle;
    int     waited;
    waited = 0;
    while (expect_addr.size() != 1 && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    repeat (3 + offset) @(negedge clk);
    if (lane_busy !== 1'b1) begin
      fail("lane_busy low before the next label's first beat");
    end
    if (seg_credits == 0) begin
      fail("no segment credit for the next label's first beat");
    end
    drive_cycle = cycle;
    seg_valid = 1'b1;
    seg_data = beats[0];
    seg_box = box;
    seg_last = (beats.size() == 1);
    @(negedge clk);
    seg_valid = 1'b0;
    seg_last = 1'b0;
    if (expect_addr.size() != 0 && offset == 0) begin
      @(negedge clk);
    end
    if (last_word_cycle - drive_cycle != longint'(1 - offset)) begin
      fail($sformatf("first beat sent %0d clocks before the last word, expected %0d", last_word_cycle - drive_cycle, 1 - offset));
    end
  endtask

  // waits for the lane to finish every queued label and checks the count
  task automatic finish_checked(input string name, input int drops);
    wait_lane_idle(200000);
    repeat (64) begin
      if (wr_held != 0) begin
        @(negedge clk);
      end
    end
    if (wr_held != 0) begin
      fail("write credits still out 64 clocks after lane_busy fell");
    end
    if (expect_addr.size() != 0) begin
      fail($sformatf("%s: %0d words never written", name, expect_addr.size()));
    end
    if (overflow_pulses != drops) begin
      fail($sformatf("%s: %0d lane_overflow pulses, expected %0d", name, overflow_pulses, drops));
    end
    $display("%s: %0d words, %0d overflow pulses", name, wr_beats, overflow_pulses);
    repeat (4) @(negedge clk);
    if (seg_credits != osd_pkg::SEG_CREDITS) begin
      fail($sformatf("%s: segment credits %0d at the end", name, seg_credits));
    end
    expect_addr.delete();
    expect_data.delete();
    wr_beats = 0;
    overflow_pulses = 0;
  endtask

  function automatic logic [63:0] segment_q(input longint x, input longint slope, input int y0, input int y1, input logic dir);
    return {24'(x), 22'(slope), 7'(y0), 7'(y1), dir, 3'd0};
  endfunction

  // a few random boxes and slanted edges, in start-line order
  function automatic void random_shapes(inout logic [63:0] beats [$], input int count, input int lines);
    int     y0;
    int     y1;
    longint left;
    longint right;
    longint slope;
    for (int shape = 0; shape < count; shape++) begin
      y0 = (4 * lines * shape) / count + $urandom_range(3);
      y1 = y0 + $urandom_range(24);
      left = longint'($urandom_range(500 << 14)) - (8 << 14);
      right = left + longint'($urandom_range(40 << 14));
      slope = longint'($urandom_range(1 << 15)) - (1 << 14);
      beats.push_back(segment_q(left, slope, y0, y1, 1'b1));
      beats.push_back(segment_q(right, -slope, y0, y1, 1'b0));
    end
  endfunction

  // Many short edges: more than 128 over the label but few live on any line,
  // so retired entries must leave the edge list. Line 5 carries a right edge
  // at x = 487.5 split after its first subscanline, so that engine B alone adds
  // to carry entry 122 while that entry holds a negative share.
  task automatic short_edges_test(input logic [4:0] box);
    logic [63:0] beats [$];
    int          lines;
    int          drops;
    int          y0;
    int          y1;
    longint      left;
    longint      slope;
    lines = (box < 16) ? 28 : 32;
    for (int line = 0; line < lines; line++) begin
      if (line == 5) begin
        beats.push_back(segment_q(480 << 14, 0, 20, 23, 1'b1));
        beats.push_back(segment_q((487 << 14) + (1 << 13), 0, 20, 20, 1'b0));
        beats.push_back(segment_q((487 << 14) + (1 << 13), 0, 21, 23, 1'b0));
      end
      for (int shape = 0; shape < 3; shape++) begin
        y0 = 4 * line + $urandom_range(3);
        y1 = y0 + $urandom_range(5);
        left = longint'($urandom_range(520 << 14)) - (10 << 14);
        slope = longint'($urandom_range(1 << 16)) - (1 << 15);
        beats.push_back(segment_q(left, slope, y0, y1, 1'b1));
        beats.push_back(segment_q(left + longint'($urandom_range(30 << 14)), slope, y0, y1, 1'b0));
      end
    end
    wr_release_percent = 70;
    drops = expect_label(box, beats);
    if (drops != 0) begin
      fail("short edge label would drop segments");
    end
    stream_beats(box, beats, 0);
    finish_checked($sformatf("%0d short edges on box %0d", beats.size(), box), 0);
  endtask

  // Labels sent into the end of the previous one: the next first beat reaches
  // the lane in the clock the previous label ends, or in the clock after it.
  task automatic back_to_back_test();
    logic [63:0] first_beats [$];
    logic [63:0] single_beat [$];
    logic [63:0] third_beats [$];
    logic [63:0] fourth_beats [$];
    int          drops;
    wr_release_percent = 100;

    random_shapes(first_beats, 6, 28);
    drops = expect_label(5'd2, first_beats);
    stream_beats(5'd2, first_beats, 0);

    // a one-beat label: its last beat arrives as the previous label ends
    single_beat.push_back(segment_q((100 << 14) + (3 << 11), 1 << 12, 9, 90, 1'b1));
    send_after_last_word(5'd16, single_beat, 0);
    drops += expect_label(5'd16, single_beat);

    // a longer label whose first beat arrives as the previous label ends
    random_shapes(third_beats, 8, 28);
    send_after_last_word(5'd5, third_beats, 0);
    drops += expect_label(5'd5, third_beats);
    stream_beats(5'd5, third_beats, 1);

    // first beat one clock after the end
    random_shapes(fourth_beats, 5, 32);
    send_after_last_word(5'd17, fourth_beats, 1);
    drops += expect_label(5'd17, fourth_beats);
    stream_beats(5'd17, fourth_beats, 1);
    finish_checked("labels back to back", drops);
  endtask

  // A first beat that reaches the lane while it renders is lost with one
  // lane_overflow pulse, and the label in progress ends as usual. The beat is
  // sent on the last lines of that label, after its last beat, and a label
  // sent later must find the lane as if the beat had never come.
  task automatic lost_beat_test();
    logic [63:0] first_beats [$];
    logic [63:0] next_beats [$];
    int          drops;
    int          waited;
    wr_release_percent = 80;
    random_shapes(first_beats, 6, 28);
    drops = expect_label(5'd12, first_beats);
    stream_beats(5'd12, first_beats, 0);

    waited = 0;
    while (expect_addr.size() > 64 && waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    if (lane_busy !== 1'b1) begin
      fail("lane_busy low before the lost beat");
    end
    if (seg_credits == 0) begin
      fail("no segment credit for the lost beat");
    end
    seg_valid = 1'b1;
    seg_data = segment_q(200 << 14, 1 << 12, 2, 60, 1'b1);
    seg_box = 5'd7;
    seg_last = 1'b0;
    @(negedge clk);
    seg_valid = 1'b0;
    finish_checked("label with a beat lost on its last lines", drops + 1);

    random_shapes(next_beats, 5, 32);
    drops = expect_label(5'd16, next_beats);
    stream_beats(5'd16, next_beats, 0);
    finish_checked("label after the lost beat", drops);
  endtask

  // A label sent while the lane clears after reset starts on its own box.
  task automatic clear_label_test();
    logic [63:0] beats [$];
    int          drops;
    drain_banks();
    apply_reset(5);
    repeat (3) @(negedge clk);
    if (lane_busy !== 1'b1) begin
      fail("lane_busy low during the clear");
    end
    random_shapes(beats, 6, 28);
    wr_release_percent = 50;
    drops = expect_label(5'd9, beats);
    stream_beats(5'd9, beats, 0);
    if (seg_ready === 1'b1 || seg_credits == osd_pkg::SEG_CREDITS) begin
      fail("label did not reach the lane during the clear");
    end
    finish_checked("label sent during the clear", drops);
  endtask

  // Work beside the main sequence runs in processes of its own, started by a
  // flag. A fork around it builds into C++ that Verilator 5.046 cannot
  // compile with the sign-off command's options.
  logic side_labels_start;
  logic side_labels_done;
  logic side_reset_start;
  logic side_reset_done;

  initial begin
    side_labels_start = 1'b0;
    side_labels_done = 1'b0;
    wait (side_labels_start === 1'b1);
    wait_lane_idle(20000);
    label_test();
    side_labels_done = 1'b1;
  end

  initial begin
    side_reset_start = 1'b0;
    side_reset_done = 1'b0;
    wait (side_reset_start === 1'b1);
    repeat (150) @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    side_reset_done = 1'b1;
  end

  // Checked labels run beside random bank traffic.
  logic checked_labels_start;
  logic checked_labels_done;

  initial begin
    checked_labels_start = 1'b0;
    checked_labels_done = 1'b0;
    wait (checked_labels_start === 1'b1);
    short_edges_test(5'($urandom_range(17)));
    back_to_back_test();
    lost_beat_test();
    checked_labels_done = 1'b1;
  end

  task automatic checked_label_test();
    wr_checked = 1'b1;
    wr_beats = 0;
    overflow_pulses = 0;
    checked_labels_start = 1'b1;
    random_test(20000, -1, -1, -1);
    wait (checked_labels_done === 1'b1);
    clear_label_test();
    wr_checked = 1'b0;
  endtask

  // An idle slice, with no label, no credit out and no bank traffic, clocks
  // nothing behind its gates, and its scan outputs stand still with scan_en
  // at 0. That holds for the RTL, whose scan outputs are tied low, and for a
  // stitched netlist, whose scan outputs are the last flop of each chain. The
  // gates are only seen in a run with the probes bound.
  task automatic idle_test();
    logic [1:0] idle_scan_out;
    drain_banks();
    wait_lane_idle(20000);
    repeat (64) begin
      if (wr_held != 0 || seg_credits != osd_pkg::SEG_CREDITS) begin
        @(negedge clk);
      end
    end
    repeat (8) @(negedge clk);
    idle_scan_out = scan_out;
    gate_edges = 0;
    gates_watched = 1'b1;
    repeat (500) begin
      @(negedge clk);
      if (scan_out !== idle_scan_out) begin
        fail($sformatf("scan_out moved from %b to %b while the slice was idle", idle_scan_out, scan_out));
        idle_scan_out = scan_out;
      end
    end
    gates_watched = 1'b0;
    if (gate_edges != 0) begin
      fail($sformatf("%0d gated clock edges while the slice was idle, the first in %s", gate_edges, first_gate));
    end
  endtask

  // reset
  task automatic apply_reset(input int clocks);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (clocks) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // watchdog
  initial begin
    #(2.0e6 * 1ns);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // sequence
  initial begin
    int seed;
    errors = 0;
    cycle = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    check_banks = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 2'b00;
    seg_valid = 1'b0;
    seg_data = '0;
    seg_last = 1'b0;
    seg_box = '0;
    wr_ready = 1'b0;
    wr_release_percent = 50;
    wr_checked = 1'b0;
    last_word_cycle = 0;
    bank_writes_sent = 0;
    bank_credits_returned = 0;
    reads_returned = 0;
    last_reset_cycle = 0;
    read_expect_known = 1'b0;
    read_expect_word = '0;
    idle_banks();
    bank_rd_addr = '0;
    bank_wr_addr = '0;
    bank_wr_data = '0;
    for (int word = 0; word < 2048; word++) begin
      last_written[word] = '0;
    end

    apply_reset(50);
    repeat (2) @(negedge clk);
    check_banks = 1'b1;

    fill_banks();
    same_word_test();
    priority_test();

    // lane labels run beside random bank traffic
    side_labels_start = 1'b1;
    random_test(20000, -1, -1, -1);
    wait (side_labels_done === 1'b1);

    checked_label_test();

    // Reset while reads hold the hot banks, so the buffer and the waiting
    // slots are full. The dropped writes must never reach a bank.
    side_reset_start = 1'b1;
    for (int step = 0; step < 300; step++) begin
      @(negedge clk);
      drive_banks(1'b1, {5'($urandom_range(3)), 3'd0, 3'd2}, 1'b1, pick_addr(100), random_word());
    end
    drain_banks();
    wait (side_reset_done === 1'b1);
    drain_banks();
    readback_test(1'b0);
    fill_banks();
    random_test(3000, -1, -1, -1);
    readback_test(1'b1);
    idle_test();

    $display("probes: %0d clock gates, %0d register files", gate_probes, file_probes);
    if (file_clock_faults != 0) begin
      fail($sformatf("%0d register file clock or mask faults, the first: %s", file_clock_faults, first_file_fault));
    end
    if (bank_credits_returned > bank_writes_sent) begin
      fail($sformatf("%0d credits returned for %0d writes", bank_credits_returned, bank_writes_sent));
    end
    $display("reads %0d, writes %0d, credits %0d, cycles %0d", reads_returned, bank_writes_sent, bank_credits_returned, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
