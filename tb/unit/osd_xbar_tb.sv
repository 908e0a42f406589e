`timescale 1ns/1ps

// Write crossbar unit testbench: round robin, no loss, order and credits.
module osd_xbar_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   failures = 0;

  always #0.4444 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  logic [7:0]       wr_valid = '0;
  logic [7:0]       wr_ready;
  logic [7:0][13:0] wr_addr;
  logic [7:0][63:0] wr_data;
  logic [7:0]       bank_wr_valid;
  logic [7:0]       bank_wr_ready = '0;
  logic [7:0][10:0] bank_wr_addr;
  logic [7:0][63:0] bank_wr_data;

  osd_xbar dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .bank_wr_valid(bank_wr_valid),
    .bank_wr_ready(bank_wr_ready),
    .bank_wr_addr (bank_wr_addr),
    .bank_wr_data (bank_wr_data)
  );

  task automatic fail(input string message);
    failures++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // lane senders
  // A write carries its lane and a sequence number in the data, so the
  // receiver can find it in the expected queue of its lane and slice.
  typedef struct packed {
    logic [13:0] addr;
    logic [63:0] data;
  } write_t;

  int     lane_credits [8];
  int     send_percent = 0;
  int     fixed_slice = -1;
  int     sent_total = 0;
  int     sequence_number [8];
  write_t expected [8][8][$];

  always @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      if (!rst_n) begin
        lane_credits[l] = 4;
        wr_valid[l] <= 1'b0;
      end else begin
        if (wr_ready[l])
          lane_credits[l]++;
        if (lane_credits[l] > 4)
          fail($sformatf("lane %0d: more than 4 credits returned", l));
        if (lane_credits[l] > 0 && $urandom_range(99, 0) < send_percent) begin
          write_t write;
          logic [13:0] word;
          word = 14'($urandom);
          if (fixed_slice >= 0)
            word[2:0] = 3'(fixed_slice);
          write.addr = word;
          write.data = {8'(l), 24'(sequence_number[l]), 32'($urandom)};
          sequence_number[l]++;
          expected[l][word[2:0]].push_back(write);
          lane_credits[l]--;
          sent_total++;
          wr_valid[l] <= 1'b1;
          wr_addr[l] <= write.addr;
          wr_data[l] <= write.data;
        end else begin
          wr_valid[l] <= 1'b0;
          wr_addr[l] <= 'x;
          wr_data[l] <= 'x;
        end
      end
    end
  end

  // slice receivers
  // Each registers its input like the slice, buffers four writes and pops
  // them at pop_percent, returning a credit from a register per pop.
  int         pop_percent = 100;
  int         received_total = 0;
  logic [7:0] in_valid_q = '0;
  logic [7:0][10:0] in_addr_q;
  logic [7:0][63:0] in_data_q;
  int         slice_fill [8];
  int         grant_order [$];
  int         watch_slice = -1;

  always @(posedge clk) begin
    in_valid_q <= bank_wr_valid;
    in_addr_q <= bank_wr_addr;
    in_data_q <= bank_wr_data;
    for (int s = 0; s < 8; s++) begin
      logic pop;
      pop = 1'b0;
      if (!rst_n) begin
        slice_fill[s] = 0;
      end else begin
        if (slice_fill[s] > 0 && $urandom_range(99, 0) < pop_percent) begin
          slice_fill[s]--;
          pop = 1'b1;
        end
        if (in_valid_q[s]) begin
          int lane;
          slice_fill[s]++;
          received_total++;
          if (slice_fill[s] > 4)
            fail($sformatf("slice %0d: bank-write buffer overflow", s));
          lane = int'(in_data_q[s][63:56]);
          if (s == watch_slice)
            grant_order.push_back(lane);
          if (lane > 7 || expected[lane][s].size() == 0) begin
            fail($sformatf("slice %0d: unexpected write %h", s, in_data_q[s]));
          end else begin
            write_t write;
            write = expected[lane][s].pop_front();
            if (write.data !== in_data_q[s] || write.addr[13:3] !== in_addr_q[s])
              fail($sformatf("slice %0d: got %h at %h, expected %h at %h from lane %0d", s,
                             in_data_q[s], in_addr_q[s], write.data, write.addr[13:3], lane));
          end
        end
      end
      bank_wr_ready[s] <= rst_n && pop;
    end
  end

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    send_percent = 0;
    clocks(200);
    for (int l = 0; l < 8; l++) begin
      for (int s = 0; s < 8; s++)
        if (expected[l][s].size() != 0)
          fail($sformatf("%0d writes from lane %0d to slice %0d lost", expected[l][s].size(), l, s));
      if (lane_credits[l] != 4)
        fail($sformatf("lane %0d holds %0d credits after draining", l, lane_credits[l]));
    end
    if (sent_total != received_total)
      fail($sformatf("sent %0d writes, received %0d", sent_total, received_total));
  endtask

  // All lanes write to one slice: every window of eight grants holds each
  // lane once.
  task automatic test_round_robin();
    $display("test round robin");
    fixed_slice = 3;
    watch_slice = 3;
    send_percent = 100;
    pop_percent = 100;
    clocks(400);
    drain();
    if (grant_order.size() < 200)
      fail($sformatf("only %0d writes reached slice 3", grant_order.size()));
    for (int start = 16; start + 8 <= grant_order.size() - 16; start++) begin
      bit [7:0] seen;
      seen = '0;
      for (int i = 0; i < 8; i++)
        seen[grant_order[start + i]] = 1'b1;
      if (seen != 8'hff) begin
        fail($sformatf("grants %0d..%0d miss a lane (%b)", start, start + 7, seen));
        break;
      end
    end
    $display("  %0d writes to slice 3 in 400 clocks", grant_order.size());
    grant_order.delete();
    watch_slice = -1;
    fixed_slice = -1;
  endtask

  task automatic test_random(input int send, input int pop, input int length);
    $display("test random traffic, send %0d%%, pop %0d%%", send, pop);
    send_percent = send;
    pop_percent = pop;
    clocks(length);
    drain();
    pop_percent = 100;
  endtask

  task automatic test_reset_idle();
    $display("test reset while idle");
    @(negedge clk);
    rst_n = 1'b0;
    clocks(3);
    @(negedge clk);
    rst_n = 1'b1;
    clocks(5);
    if (bank_wr_valid !== '0 || wr_ready !== '0)
      fail("outputs active after reset");
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int l = 0; l < 8; l++)
      sequence_number[l] = 0;
    clocks(3);
    @(negedge clk);
    rst_n = 1'b1;
    clocks(3);
    test_round_robin();
    test_random(100, 100, 2000);
    test_random(60, 30, 3000);
    test_random(20, 100, 2000);
    test_random(100, 10, 2000);
    test_reset_idle();
    test_random(50, 50, 1000);
    $display("  %0d writes sent and received", sent_total);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

  initial begin
    #1000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
