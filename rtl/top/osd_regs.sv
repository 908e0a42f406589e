// Register file in the core domain. A request from the APB bridge arrives as
// a level through a two-flop synchronizer. The bridge's address, data and
// direction are then captured, the access is made on the next clock, and ack
// stays high until req falls. After a reset no request is taken before req has
// been seen low, so a request left over from before the reset is never served.
module osd_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  // bridge handshake
  input  logic              bridge_req,
  input  logic              bridge_write,
  input  logic [9:0]        bridge_word,
  input  logic [29:0]       bridge_wdata,
  output logic              bridge_ack,
  output logic [31:0]       bridge_rdata,
  // lane and intake events
  input  logic [7:0]        lane_busy,
  input  logic [7:0]        lane_overflow,
  input  logic [7:0]        lane_error,
  input  logic [7:0]        label_start,
  input  logic [31:0]       label_age,
  input  logic [7:0]        label_done,
  input  logic              drop_no_lane,
  input  logic              drop_stray,
  input  logic              drop_bad_box,
  // box configuration
  output logic [17:0][12:0] box_x,
  output logic [17:0][12:0] box_y,
  output logic [17:0]       box_enable,
  output logic [17:0]       box_opaque,
  output logic [17:0][3:0]  box_window,
  output logic [17:0][29:0] box_glyph,
  output logic [17:0][29:0] box_panel
);

  localparam logic [31:0] ID_VALUE = 32'h4F53_4401;
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_ERROR = 10'h002;
  localparam logic [6:0] LANE_CYCLES_BLOCK = 7'h02;
  localparam logic [7:0] BOX_FIRST = 8'h10;

  logic        req_sync;
  logic        armed;
  logic        take;
  logic        pending;
  logic        gated_clk;
  logic        write_q;
  logic [9:0]  word_q;
  logic [29:0] wdata_q;
  logic        write_access;
  logic [31:0] read_value;

  // The request synchronizer has no reset. After a core reset it must still
  // show a request that is high, so that armed waits for it to fall.
  osd_sync_2ff #(
    .WIDTH(1)
  ) u_req_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .async_in(bridge_req),
    .sync_out(req_sync)
  );

  // handshake
  assign take = armed && req_sync && !pending && !bridge_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      pending <= 1'b0;
      bridge_ack <= 1'b0;
    end else begin
      if (!req_sync)
        armed <= 1'b1;
      pending <= take;
      if (pending)
        bridge_ack <= 1'b1;
      else if (!req_sync)
        bridge_ack <= 1'b0;
    end
  end

  // clock gate
  osd_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (req_sync || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // request capture
  always_ff @(posedge gated_clk) begin
    if (take) begin
      write_q <= bridge_write;
      word_q <= bridge_word;
      wdata_q <= bridge_wdata;
    end
  end

  assign write_access = pending && write_q;

  // box registers
  for (genvar b = 0; b < 18; b++) begin : g_box
    logic       selected;
    logic [7:0] box_word;

    assign box_word = BOX_FIRST + 8'(b);
    assign selected = write_access && (word_q[9:2] == box_word);

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        box_x[b] <= '0;
        box_y[b] <= '0;
        box_enable[b] <= 1'b0;
        box_opaque[b] <= 1'b0;
        box_window[b] <= '0;
        box_glyph[b] <= '0;
        box_panel[b] <= '0;
      end else if (selected) begin
        case (word_q[1:0])
          2'd0: begin
            box_x[b] <= wdata_q[12:0];
            box_y[b] <= wdata_q[28:16];
          end
          2'd1: begin
            box_enable[b] <= wdata_q[0];
            box_opaque[b] <= wdata_q[1];
            box_window[b] <= wdata_q[7:4];
          end
          2'd2: box_glyph[b] <= wdata_q[29:0];
          default: box_panel[b] <= wdata_q[29:0];
        endcase
      end
    end
  end

  // error flags
  logic [7:0] error_lane;
  logic [7:0] error_overflow;
  logic [2:0] error_drop;
  logic [18:0] error_clear;

  assign error_clear = (write_access && word_q == WORD_ERROR) ? wdata_q[18:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_lane <= '0;
      error_overflow <= '0;
      error_drop <= '0;
    end else begin
      error_lane <= (error_lane & ~error_clear[7:0]) | lane_error;
      error_overflow <= (error_overflow & ~error_clear[15:8]) | lane_overflow;
      error_drop <= (error_drop & ~error_clear[18:16]) | {drop_bad_box, drop_stray, drop_no_lane};
    end
  end

  // lane busy flags
  // The flags come from slices up to 300 um away, so they are registered on
  // arrival before they reach the counters and the read multiplexer.
  logic [7:0] lane_busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_busy_q <= '0;
    else
      lane_busy_q <= lane_busy;
  end

  // render cycle counters
  // The count starts from the age of the label's first beat, plus the two
  // clocks the start event takes to arrive, less the clock that the busy flag
  // spends in its arrival register. It stops while the lane is idle after its
  // busy flag has been seen, and is copied on the done event.
  logic [7:0][31:0] lane_count;
  logic [7:0][31:0] lane_cycles;
  logic [7:0]       lane_running;
  logic [7:0]       lane_seen_busy;
  logic [32:0]      start_sum;
  logic [31:0]      start_count;

  assign start_sum = {1'b0, label_age} + 33'd1;
  assign start_count = start_sum[32] ? '1 : start_sum[31:0];

  for (genvar l = 0; l < 8; l++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_running[l] <= 1'b0;
        lane_seen_busy[l] <= 1'b0;
        lane_count[l] <= '0;
        lane_cycles[l] <= '0;
      end else if (label_start[l]) begin
        lane_running[l] <= 1'b1;
        lane_seen_busy[l] <= 1'b0;
        lane_count[l] <= start_count;
      end else if (label_done[l]) begin
        lane_running[l] <= 1'b0;
        lane_cycles[l] <= lane_count[l];
      end else if (lane_running[l]) begin
        if (lane_busy_q[l])
          lane_seen_busy[l] <= 1'b1;
        if ((lane_busy_q[l] || !lane_seen_busy[l]) && lane_count[l] != '1)
          lane_count[l] <= lane_count[l] + 32'd1;
      end
    end
  end

  // read multiplexer
  logic [31:0] box_value;
  logic [31:0] lane_value;

  always_comb begin
    box_value = '0;
    for (int b = 0; b < 18; b++) begin
      if (word_q[9:2] == BOX_FIRST + 8'(b)) begin
        case (word_q[1:0])
          2'd0: box_value = {3'b0, box_y[b], 3'b0, box_x[b]};
          2'd1: box_value = {24'b0, box_window[b], 2'b0, box_opaque[b], box_enable[b]};
          2'd2: box_value = {2'b0, box_glyph[b]};
          default: box_value = {2'b0, box_panel[b]};
        endcase
      end
    end
  end

  assign lane_value = (word_q[9:3] == LANE_CYCLES_BLOCK) ? lane_cycles[word_q[2:0]] : '0;

  always_comb begin
    case (word_q)
      WORD_ID: read_value = ID_VALUE;
      WORD_STATUS: read_value = {24'b0, lane_busy_q};
      WORD_ERROR: read_value = {13'b0, error_drop, error_overflow, error_lane};
      default: read_value = box_value | lane_value;
    endcase
  end

  // The read data is not reset. A core reset that falls after a read was made
  // may still let the bridge finish that read before it sees the reset, and
  // it must then hand over the value read, not a cleared one.
  always_ff @(posedge gated_clk) begin
    if (pending)
      bridge_rdata <= write_q ? '0 : read_value;
  end

endmodule
