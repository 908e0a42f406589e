// One hardened slice holds a rendering lane and eight overlay banks, and every
// port passes through a register on the free-running clock while the lane and
// the bank side run on gated clocks. Bank writes come in with credits through a
// four-entry buffer and reach the bank controllers in order. A read takes its
// bank at once and returns four clocks after the slice samples it.
module osd_slice (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        seg_valid,
  output logic        seg_ready,
  input  logic [63:0] seg_data,
  input  logic        seg_last,
  input  logic [4:0]  seg_box,

  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [13:0] wr_addr,
  output logic [63:0] wr_data,

  input  logic        bank_wr_valid,
  output logic        bank_wr_ready,
  input  logic [10:0] bank_wr_addr,
  input  logic [63:0] bank_wr_data,

  input  logic        bank_rd_valid,
  input  logic [10:0] bank_rd_addr,
  output logic        rd_valid,
  output logic [63:0] rd_data,

  output logic        lane_busy,
  output logic        lane_overflow,

  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // Scan chains are stitched after placement.
  assign scan_out = 2'b00;

  // reset and input port registers
  logic        rst_n_q;
  logic        seg_valid_q;
  logic [63:0] seg_data_q;
  logic        seg_last_q;
  logic [4:0]  seg_box_q;
  logic        wr_ready_q;
  logic        bank_wr_valid_q;
  logic [10:0] bank_wr_addr_q;
  logic [63:0] bank_wr_data_q;
  logic        bank_rd_valid_q;
  logic [10:0] bank_rd_addr_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // The input registers have no reset because the senders are quiet while in
  // reset. A beat sent on the first clock after the port reset is released is
  // then kept, although rst_n_q still holds the rest of the slice for a clock.
  always_ff @(posedge clk) begin
    seg_valid_q <= seg_valid;
    wr_ready_q <= wr_ready;
    bank_wr_valid_q <= bank_wr_valid;
    bank_rd_valid_q <= bank_rd_valid;
  end

  // Each data register loads only with its valid, through a clock gate that
  // the port's valid opens, so an idle slice clocks none of them.
  logic seg_port_clk;
  logic bank_wr_port_clk;
  logic bank_rd_port_clk;

  osd_clock_gate u_seg_port_gate (
    .clk        (clk),
    .enable     (seg_valid || !rst_n_q),
    .test_enable(scan_en),
    .gated_clk  (seg_port_clk)
  );

  osd_clock_gate u_bank_wr_port_gate (
    .clk        (clk),
    .enable     (bank_wr_valid || !rst_n_q),
    .test_enable(scan_en),
    .gated_clk  (bank_wr_port_clk)
  );

  osd_clock_gate u_bank_rd_port_gate (
    .clk        (clk),
    .enable     (bank_rd_valid || !rst_n_q),
    .test_enable(scan_en),
    .gated_clk  (bank_rd_port_clk)
  );

  always_ff @(posedge seg_port_clk) begin
    seg_data_q <= seg_data;
    seg_last_q <= seg_last;
    seg_box_q <= seg_box;
  end

  always_ff @(posedge bank_wr_port_clk) begin
    bank_wr_addr_q <= bank_wr_addr;
    bank_wr_data_q <= bank_wr_data;
  end

  always_ff @(posedge bank_rd_port_clk) begin
    bank_rd_addr_q <= bank_rd_addr;
  end

  // lane
  logic        lane_clk;
  logic        lane_active;
  logic        lane_seg_ready;
  logic        lane_wr_valid;
  logic [13:0] lane_wr_addr;
  logic [63:0] lane_wr_data;
  logic        lane_busy_out;
  logic        lane_overflow_out;
  logic        lane_gate_enable;

  assign lane_gate_enable = ~rst_n_q | lane_active | seg_valid_q | wr_ready_q;

  osd_clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (lane_gate_enable),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  osd_lane u_lane (
    .clk          (lane_clk),
    .rst_n        (rst_n_q),
    .seg_valid    (seg_valid_q),
    .seg_data     (seg_data_q),
    .seg_last     (seg_last_q),
    .seg_box      (seg_box_q),
    .seg_ready    (lane_seg_ready),
    .wr_valid     (lane_wr_valid),
    .wr_addr      (lane_wr_addr),
    .wr_data      (lane_wr_data),
    .wr_ready     (wr_ready_q),
    .lane_busy    (lane_busy_out),
    .lane_overflow(lane_overflow_out),
    .lane_active  (lane_active)
  );

  // bank side clock
  logic       bank_clk;
  logic       bank_gate_enable;
  logic [3:0] buffer_valid;
  logic [7:0] bank_enable;
  logic [7:0] read_select;
  logic       read_valid_q;

  // A waiting write needs no term of its own, because the edge that parks or
  // keeps it in its slot also sets that bank's request.
  assign bank_gate_enable = ~rst_n_q | bank_rd_valid_q | bank_wr_valid_q | (|buffer_valid) | (|bank_enable) | (|read_select) | read_valid_q;

  osd_clock_gate u_bank_gate (
    .clk        (clk),
    .enable     (bank_gate_enable),
    .test_enable(scan_en),
    .gated_clk  (bank_clk)
  );

  // bank-write buffer
  // The head is picked with a one-hot read pointer and each entry keeps its
  // bank decoded, because the pop decision and the credit return it feeds sit
  // on the longest path of the bank side.
  logic [7:0]  buffer_bank [4];
  logic [7:0]  buffer_row [4];
  logic [63:0] buffer_data [4];
  logic [1:0]  buffer_write_ptr;
  logic [3:0]  buffer_read_select;
  logic        buffer_pop;
  logic        head_valid;
  logic [7:0]  head_bank;
  logic [7:0]  head_row;
  logic [63:0] head_data;

  always_comb begin
    head_valid = 1'b0;
    head_bank = 8'd0;
    head_row = 8'd0;
    head_data = 64'd0;
    for (int entry = 0; entry < 4; entry++) begin
      if (buffer_read_select[entry]) begin
        head_valid = head_valid | buffer_valid[entry];
        head_bank = head_bank | buffer_bank[entry];
        head_row = head_row | buffer_row[entry];
        head_data = head_data | buffer_data[entry];
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    if (!rst_n_q) begin
      buffer_write_ptr <= 2'd0;
      buffer_read_select <= 4'b0001;
    end else begin
      if (bank_wr_valid_q) begin
        buffer_write_ptr <= buffer_write_ptr + 2'd1;
      end
      if (buffer_pop) begin
        buffer_read_select <= {buffer_read_select[2:0], buffer_read_select[3]};
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (!rst_n_q) begin
        buffer_valid[entry] <= 1'b0;
      end else if (bank_wr_valid_q && buffer_write_ptr == 2'(entry)) begin
        buffer_valid[entry] <= 1'b1;
      end else if (buffer_pop && buffer_read_select[entry]) begin
        buffer_valid[entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    if (bank_wr_valid_q) begin
      buffer_bank[buffer_write_ptr] <= 8'd1 << bank_wr_addr_q[2:0];
      buffer_row[buffer_write_ptr] <= bank_wr_addr_q[10:3];
      buffer_data[buffer_write_ptr] <= bank_wr_data_q;
    end
  end

  // bank controllers
  logic [7:0]       read_hit;
  logic [7:0]       write_hit;
  logic [7:0]       write_accept;
  logic [7:0]       bank_write;
  logic [7:0][7:0]  bank_row;
  logic [7:0][63:0] bank_data;
  logic [7:0][63:0] bank_read_data;

  assign read_hit = bank_rd_valid_q ? (8'd1 << bank_rd_addr_q[2:0]) : 8'd0;
  assign write_hit = head_valid ? head_bank : 8'd0;
  assign buffer_pop = |write_accept;

  osd_bank_ctrl u_bank_ctrl_0 (
    .clk         (bank_clk),
    .rst_n       (rst_n_q),
    .read_valid  (read_hit[0]),
    .read_row    (bank_rd_addr_q[10:3]),
    .write_valid (write_hit[0]),
    .write_row   (head_row),
    .write_data  (head_data),
    .write_accept(write_accept[0]),
    .bank_enable (bank_enable[0]),
    .bank_write  (bank_write[0]),
    .bank_row    (bank_row[0]),
    .bank_data   (bank_data[0])
  );

  osd_bank_ctrl u_bank_ctrl_1 (
    .clk         (bank_clk),
    .rst_n       (rst_n_q),
    .read_valid  (read_hit[1]),
    .read_row    (bank_rd_addr_q[10:3]),
    .write_valid (write_hit[1]),
    .write_row   (head_row),
    .write_data  (head_data),
    .write_accept(write_accept[1]),
    .bank_enable (bank_enable[1]),
    .bank_write  (bank_write[1]),
    .bank_row    (bank_row[1]),
    .bank_data   (bank_data[1])
  );

  osd_bank_ctrl u_bank_ctrl_2 (
    .clk         (bank_clk),
    .rst_n       (rst_n_q),
    .read_valid  (read_hit[2]),
    .read_row    (bank_rd_addr_q[10:3]),
    .write_valid (write_hit[2]),
    .write_row   (head_row),
    .write_data  (head_data),
    .write_accept(write_accept[2]),
    .bank_enable (bank_enable[2]),
    .bank_write  (bank_write[2]),
    .bank_row    (bank_row[2]),
    .bank_data   (bank_data[2])
  );

  osd_bank_ctrl u_bank_ctrl_3 (
    .clk         (bank_clk),
    .rst_n       (rst_n_q),
    .read_valid  (read_hit[3]),
    .read_row    (bank_rd_addr_q[10:3]),
    .write_valid (write_hit[3]),
    .write_row   (head_row),
    .write_data  (head_data),
    .write_accept(write_accept[3]),
    .bank_enable (bank_enable[3]),
    .bank_write  (bank_write[3]),
    .bank_row    (bank_row[3]),
    .bank_data   (bank_data[3])
  );

  osd_bank_ctrl u_bank_ctrl_4 (
    .clk         (bank_clk),
    .rst_n       (rst_n_q),
    .read_valid  (read_hit[4]),
    .read_row    (bank_rd_addr_q[10:3]),
    .write_valid (write_hit[4]),
    .write_row   (head_row),
    .write_data  (head_data),
    .write_accept(write_accept[4]),
    .bank_enable (bank_enable[4]),
    .bank_write  (bank_write[4]),
    .bank_row    (bank_row[4]),
    .bank_data   (bank_data[4])
  );

  osd_bank_ctrl u_bank_ctrl_5 (
    .clk         (bank_clk),
    .rst_n       (rst_n_q),
    .read_valid  (read_hit[5]),
    .read_row    (bank_rd_addr_q[10:3]),
    .write_valid (write_hit[5]),
    .write_row   (head_row),
    .write_data  (head_data),
    .write_accept(write_accept[5]),
    .bank_enable (bank_enable[5]),
    .bank_write  (bank_write[5]),
    .bank_row    (bank_row[5]),
    .bank_data   (bank_data[5])
  );

  osd_bank_ctrl u_bank_ctrl_6 (
    .clk         (bank_clk),
    .rst_n       (rst_n_q),
    .read_valid  (read_hit[6]),
    .read_row    (bank_rd_addr_q[10:3]),
    .write_valid (write_hit[6]),
    .write_row   (head_row),
    .write_data  (head_data),
    .write_accept(write_accept[6]),
    .bank_enable (bank_enable[6]),
    .bank_write  (bank_write[6]),
    .bank_row    (bank_row[6]),
    .bank_data   (bank_data[6])
  );

  osd_bank_ctrl u_bank_ctrl_7 (
    .clk         (bank_clk),
    .rst_n       (rst_n_q),
    .read_valid  (read_hit[7]),
    .read_row    (bank_rd_addr_q[10:3]),
    .write_valid (write_hit[7]),
    .write_row   (head_row),
    .write_data  (head_data),
    .write_accept(write_accept[7]),
    .bank_enable (bank_enable[7]),
    .bank_write  (bank_write[7]),
    .bank_row    (bank_row[7]),
    .bank_data   (bank_data[7])
  );

  // overlay banks
  osd_ram_256x64 u_bank_0 (
    .clk         (bank_clk),
    .chip_enable (bank_enable[0]),
    .write_enable(bank_write[0]),
    .addr        (bank_row[0]),
    .write_data  (bank_data[0]),
    .read_data   (bank_read_data[0])
  );

  osd_ram_256x64 u_bank_1 (
    .clk         (bank_clk),
    .chip_enable (bank_enable[1]),
    .write_enable(bank_write[1]),
    .addr        (bank_row[1]),
    .write_data  (bank_data[1]),
    .read_data   (bank_read_data[1])
  );

  osd_ram_256x64 u_bank_2 (
    .clk         (bank_clk),
    .chip_enable (bank_enable[2]),
    .write_enable(bank_write[2]),
    .addr        (bank_row[2]),
    .write_data  (bank_data[2]),
    .read_data   (bank_read_data[2])
  );

  osd_ram_256x64 u_bank_3 (
    .clk         (bank_clk),
    .chip_enable (bank_enable[3]),
    .write_enable(bank_write[3]),
    .addr        (bank_row[3]),
    .write_data  (bank_data[3]),
    .read_data   (bank_read_data[3])
  );

  osd_ram_256x64 u_bank_4 (
    .clk         (bank_clk),
    .chip_enable (bank_enable[4]),
    .write_enable(bank_write[4]),
    .addr        (bank_row[4]),
    .write_data  (bank_data[4]),
    .read_data   (bank_read_data[4])
  );

  osd_ram_256x64 u_bank_5 (
    .clk         (bank_clk),
    .chip_enable (bank_enable[5]),
    .write_enable(bank_write[5]),
    .addr        (bank_row[5]),
    .write_data  (bank_data[5]),
    .read_data   (bank_read_data[5])
  );

  osd_ram_256x64 u_bank_6 (
    .clk         (bank_clk),
    .chip_enable (bank_enable[6]),
    .write_enable(bank_write[6]),
    .addr        (bank_row[6]),
    .write_data  (bank_data[6]),
    .read_data   (bank_read_data[6])
  );

  osd_ram_256x64 u_bank_7 (
    .clk         (bank_clk),
    .chip_enable (bank_enable[7]),
    .write_enable(bank_write[7]),
    .addr        (bank_row[7]),
    .write_data  (bank_data[7]),
    .read_data   (bank_read_data[7])
  );

  // read return
  logic [63:0] read_mux;
  logic [63:0] read_data_q;

  // The select is one-hot and all zero without a read, so the AND-OR mux also
  // gives the zero that rd_data must show between reads.
  always_comb begin
    read_mux = 64'd0;
    for (int bank = 0; bank < 8; bank++) begin
      read_mux = read_mux | (bank_read_data[bank] & {64{read_select[bank]}});
    end
  end

  always_ff @(posedge bank_clk) begin
    if (!rst_n_q) begin
      read_select <= 8'd0;
      read_valid_q <= 1'b0;
    end else begin
      read_select <= bank_enable & ~bank_write;
      read_valid_q <= |read_select;
    end
  end

  always_ff @(posedge bank_clk) begin
    read_data_q <= read_mux;
  end

  // output port registers
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      seg_ready <= 1'b0;
      wr_valid <= 1'b0;
      lane_overflow <= 1'b0;
      bank_wr_ready <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      seg_ready <= lane_seg_ready;
      wr_valid <= lane_wr_valid;
      lane_overflow <= lane_overflow_out;
      bank_wr_ready <= buffer_pop;
      rd_valid <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    lane_busy <= lane_busy_out;
  end

  // The wide output registers load through clock gates as well: the write
  // word with its valid, and the read data with its valid and once more
  // after it, so that rd_data returns to 0.
  logic wr_port_clk;
  logic rd_port_clk;

  osd_clock_gate u_wr_port_gate (
    .clk        (clk),
    .enable     (lane_wr_valid || !rst_n_q),
    .test_enable(scan_en),
    .gated_clk  (wr_port_clk)
  );

  osd_clock_gate u_rd_port_gate (
    .clk        (clk),
    .enable     (read_valid_q || rd_valid || !rst_n_q),
    .test_enable(scan_en),
    .gated_clk  (rd_port_clk)
  );

  always_ff @(posedge wr_port_clk) begin
    wr_addr <= lane_wr_addr;
    wr_data <= lane_wr_data;
  end

  always_ff @(posedge rd_port_clk) begin
    if (!rst_n_q)
      rd_data <= 64'd0;
    else
      rd_data <= read_data_q;
  end

endmodule
