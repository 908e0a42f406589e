// Write crossbar from the lanes to the slices' bank-write ports. Each lane's
// wr_ stream lands in a 4-deep buffer at the spine centre, which is also the
// one register stage on the way in. The buffer heads are steered by w[2:0] to
// their slice, where a round-robin arbiter sends one write a clock while the
// slice has a credit. The outgoing bus is registered before the long run out.
module osd_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // lane side
  input  logic [7:0]       wr_valid,
  output logic [7:0]       wr_ready,
  input  logic [7:0][13:0] wr_addr,
  input  logic [7:0][63:0] wr_data,
  // slice side
  output logic [7:0]       bank_wr_valid,
  input  logic [7:0]       bank_wr_ready,
  output logic [7:0][10:0] bank_wr_addr,
  output logic [7:0][63:0] bank_wr_data
);

  localparam logic [2:0] SLICE_CREDITS = 3'd4;

  logic [7:0][3:0][13:0] entry_addr;
  logic [7:0][3:0][63:0] entry_data;
  logic [7:0][1:0]       write_ptr;
  logic [7:0][1:0]       read_ptr;
  logic [7:0][2:0]       fill;
  logic [7:0][13:0]      head_addr;
  logic [7:0][63:0]      head_data;
  logic [7:0]            head_valid;
  logic [7:0]            pop;
  logic [7:0][2:0]       credits;
  logic [7:0]            ready_q;
  logic [7:0][7:0]       grant;

  // clock gate
  // Open while a write is arriving, buffered or owed a credit, and for one
  // clock after, so the one-clock outputs fall back to zero.
  logic work;
  logic work_q;
  logic gated_clk;

  always_comb begin
    work = |wr_valid;
    for (int i = 0; i < 8; i++)
      work = work || fill[i] != '0 || credits[i] != SLICE_CREDITS;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      work_q <= 1'b0;
    else
      work_q <= work;
  end

  osd_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (work || work_q || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // lane buffers
  for (genvar l = 0; l < 8; l++) begin : g_lane
    assign head_addr[l] = entry_addr[l][read_ptr[l]];
    assign head_data[l] = entry_data[l][read_ptr[l]];
    assign head_valid[l] = fill[l] != '0;

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        write_ptr[l] <= '0;
        read_ptr[l] <= '0;
        fill[l] <= '0;
      end else begin
        if (wr_valid[l])
          write_ptr[l] <= write_ptr[l] + 2'd1;
        if (pop[l])
          read_ptr[l] <= read_ptr[l] + 2'd1;
        fill[l] <= fill[l] + {2'd0, wr_valid[l]} - {2'd0, pop[l]};
      end
    end

    always_ff @(posedge gated_clk) begin
      if (wr_valid[l]) begin
        entry_addr[l][write_ptr[l]] <= wr_addr[l];
        entry_data[l][write_ptr[l]] <= wr_data[l];
      end
    end
  end

  // destination arbiters
  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic [7:0]  request;
    logic [7:0]  masked;
    logic [7:0]  pick;
    logic [7:0]  priority_mask;
    logic [13:0] out_addr;
    logic [63:0] out_data;

    always_comb begin
      for (int l = 0; l < 8; l++)
        request[l] = head_valid[l] && head_addr[l][2:0] == 3'(s);
    end

    assign masked = request & priority_mask;
    assign pick = (|masked) ? (masked & (~masked + 8'd1)) : (request & (~request + 8'd1));
    assign grant[s] = (credits[s] != '0) ? pick : '0;

    always_comb begin
      out_addr = '0;
      out_data = '0;
      for (int l = 0; l < 8; l++) begin
        if (grant[s][l]) begin
          out_addr = out_addr | head_addr[l];
          out_data = out_data | head_data[l];
        end
      end
    end

    // After a grant the lanes above the winner come first.
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        priority_mask <= '1;
        credits[s] <= SLICE_CREDITS;
        bank_wr_valid[s] <= 1'b0;
      end else begin
        if (|grant[s])
          priority_mask <= ~((grant[s] << 1) - 8'd1);
        credits[s] <= credits[s] - {2'd0, |grant[s]} + {2'd0, ready_q[s]};
        bank_wr_valid[s] <= |grant[s];
      end
    end

    always_ff @(posedge gated_clk) begin
      if (|grant[s]) begin
        bank_wr_addr[s] <= out_addr[13:3];
        bank_wr_data[s] <= out_data;
      end
    end
  end

  always_comb begin
    pop = '0;
    for (int s = 0; s < 8; s++)
      pop = pop | grant[s];
  end

  // credit returns
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      wr_ready <= '0;
      ready_q <= '0;
    end else begin
      wr_ready <= pop;
      ready_q <= bank_wr_ready;
    end
  end

endmodule
