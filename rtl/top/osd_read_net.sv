// Read scheduling and return path of the compositor. Each box keeps at most
// one pending word, the next word of its run, which is asked for one word
// ahead of the beats that use it. The beat in B goes on once every word it
// needs has been asked for. One read a clock goes out, words the beat in B
// needs first, then pending words, lowest box first. Returned words wait in a
// buffer as deep as the reads that can be in flight, until the delay line
// slot that asked for them is ready to write them to the word store.
module osd_read_net (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              flow,

  input  logic              a_valid,
  input  logic [17:0]       a_start,
  input  logic [17:0]       a_step,
  input  logic              b_load,
  input  logic              b_valid,
  input  logic [17:0]       b_relevant,
  input  logic [17:0][8:0]  b_row,
  input  logic [17:0][4:0]  b_col,

  output logic              q_advance,
  output logic              b_free,
  output logic              issue,
  output logic [4:0]        issue_box,
  output logic              issue_parity,

  output logic [7:0]        bank_rd_valid,
  output logic [10:0]       bank_rd_addr,
  input  logic [7:0]        rd_valid,
  input  logic [7:0][63:0]  rd_data,

  input  logic              consume,
  output logic [63:0]       return_word,
  output logic              busy
);

  // pending word of each box, first words the beat in B still waits for
  logic [17:0]       pending;
  logic [17:0]       pending_next;
  logic [17:0][13:0] pending_addr;
  logic [17:0]       need;
  logic [17:0]       stepping;
  logic [17:0]       new_word;

  // candidates
  logic [17:0]       urgent;
  logic [17:0][13:0] candidate_addr;
  logic [17:0]       urgent_before;
  logic [17:0]       pending_before;
  logic              crowded;
  logic [17:0]       pick;
  logic [13:0]       pick_addr;
  logic [7:0]        pick_slice;

  always_comb begin
    for (int b = 0; b < 18; b++) begin
      urgent[b] = need[b] | (stepping[b] & pending[b]);
      candidate_addr[b] = need[b] ? {b_row[b], b_col[b]} : pending_addr[b];
    end
  end

  // Lowest box first, words due in B ahead of pending ones. A pending word
  // of a box that B's beat starts is never picked, because B's beat has an
  // urgent word in every clock it spends in B.
  always_comb begin
    logic urgent_seen;
    logic pending_seen;
    urgent_seen = 1'b0;
    pending_seen = 1'b0;
    for (int b = 0; b < 18; b++) begin
      urgent_before[b] = urgent_seen;
      pending_before[b] = pending_seen;
      urgent_seen = urgent_seen | urgent[b];
      pending_seen = pending_seen | pending[b];
    end
  end

  // two or more urgent words, as a tree of threes because it gates up_clk
  always_comb begin
    logic [5:0] any_of_three;
    logic [5:0] two_of_three;
    logic [1:0] any_of_nine;
    logic [1:0] two_of_nine;
    for (int g = 0; g < 6; g++) begin
      any_of_three[g] = |urgent[3 * g +: 3];
      two_of_three[g] = (urgent[3 * g] & urgent[3 * g + 1]) | (urgent[3 * g] & urgent[3 * g + 2]) |
                        (urgent[3 * g + 1] & urgent[3 * g + 2]);
    end
    for (int h = 0; h < 2; h++) begin
      any_of_nine[h] = |any_of_three[3 * h +: 3];
      two_of_nine[h] = (|two_of_three[3 * h +: 3]) | (any_of_three[3 * h] & any_of_three[3 * h + 1]) |
                       (any_of_three[3 * h] & any_of_three[3 * h + 2]) |
                       (any_of_three[3 * h + 1] & any_of_three[3 * h + 2]);
    end
    crowded = two_of_nine[0] | two_of_nine[1] | (any_of_nine[0] & any_of_nine[1]);
  end

  assign pick = (|urgent) ? (urgent & ~urgent_before) : (pending & ~pending_before);

  always_comb begin
    logic [7:0] slice;
    pick_addr = 14'd0;
    pick_slice = 8'd0;
    issue_box = 5'd0;
    for (int b = 0; b < 18; b++) begin
      slice = 8'd1 << candidate_addr[b][2:0];
      pick_addr = pick_addr | (pick[b] ? candidate_addr[b] : 14'd0);
      pick_slice = pick_slice | (pick[b] ? slice : 8'd0);
      issue_box = issue_box | (pick[b] ? 5'(b) : 5'd0);
    end
  end

  assign issue = flow & (|pick);
  assign issue_parity = pick_addr[0];
  assign q_advance = flow & b_valid & !crowded;
  assign b_free = !b_valid | (flow & !crowded);

  // A beat that leaves B sets the next word of each run it starts or steps
  // into, and drops the pending word of every box it does not show.
  always_comb begin
    for (int b = 0; b < 18; b++) begin
      if (q_advance & new_word[b]) begin
        pending_next[b] = (b_col[b] != 5'd31);
      end else if (q_advance & !b_relevant[b]) begin
        pending_next[b] = 1'b0;
      end else if (issue & pick[b]) begin
        pending_next[b] = 1'b0;
      end else begin
        pending_next[b] = pending[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 18'd0;
    end else begin
      pending <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 18; b++) begin
      if (q_advance & new_word[b]) begin
        pending_addr[b] <= {b_row[b], b_col[b] + 5'd1};
      end
    end
  end

  // Word flags of the beat in B, kept here with B's valid folded in. need
  // marks first words not yet asked for, stepping the runs that step into a
  // word, which is urgent while that box's pending read has not gone out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need <= 18'd0;
      stepping <= 18'd0;
      new_word <= 18'd0;
    end else if (b_load) begin
      need <= a_valid ? a_start : 18'd0;
      stepping <= a_valid ? a_step : 18'd0;
      new_word <= a_valid ? (a_start | a_step) : 18'd0;
    end else if (issue) begin
      need <= need & ~pick;
    end
  end

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_rd_valid <= 8'd0;
    end else begin
      bank_rd_valid <= flow ? pick_slice : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      bank_rd_addr <= pick_addr[13:3];
    end
  end

  // read data register, the slices drive zero when not valid
  logic        returned;
  logic [63:0] returned_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= 1'b0;
    end else begin
      returned <= |rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    returned_word <= rd_data[0] | rd_data[1] | rd_data[2] | rd_data[3] |
                     rd_data[4] | rd_data[5] | rd_data[6] | rd_data[7];
  end

  // return buffer, one entry for each of delay slots 0 to 6
  localparam int DEPTH = 7;

  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [2:0]  count;
  logic        empty;
  logic        bypass;
  logic        push;
  logic        pop;
  logic [63:0] stored [DEPTH];

  assign empty = (count == 3'd0);
  assign bypass = consume & empty;
  assign push = returned & !bypass;
  assign pop = consume & !empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == 3'(DEPTH - 1)) ? 3'd0 : write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == 3'(DEPTH - 1)) ? 3'd0 : read_ptr + 3'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry;

    osd_clock_gate u_gate (
      .clk        (clk),
      .enable     ((push & (write_ptr == 3'(k))) | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= returned_word;
    end

    assign stored[k] = entry;
  end

  always_comb begin
    return_word = empty ? returned_word : 64'd0;
    for (int k = 0; k < DEPTH; k++) begin
      return_word = return_word | ((!empty && read_ptr == 3'(k)) ? stored[k] : 64'd0);
    end
  end

  assign busy = returned | !empty;

endmodule
