// Segment intake. Beats from the stream port pass a registered skid buffer,
// and each clock the beat at its head is forwarded to a lane on the shared
// segment bus, dropped, or held back. A label is bound to the lowest idle lane on its
// first beat, and the lane stays engaged until it has returned every credit
// and its busy flag has stayed low for three clocks.
module osd_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // stream port
  input  logic        seg_tvalid,
  output logic        seg_tready,
  input  logic [63:0] seg_tdata,
  input  logic        seg_tuser,
  input  logic        seg_tlast,
  input  logic [4:0]  seg_tdest,
  // segment bus
  output logic [7:0]  seg_valid,
  input  logic [7:0]  seg_ready,
  output logic [63:0] seg_data,
  output logic        seg_last,
  output logic [4:0]  seg_box,
  input  logic [7:0]  lane_busy,
  // events for the register file
  output logic [7:0]  label_start,
  output logic [31:0] label_age,
  output logic [7:0]  label_done,
  output logic [7:0]  lane_error,
  output logic        drop_no_lane,
  output logic        drop_stray,
  output logic        drop_bad_box
);

  localparam logic [4:0] LAST_BOX = 5'd17;
  localparam int CREDIT_BITS = $clog2(osd_pkg::SEG_CREDITS) + 1;
  localparam logic [CREDIT_BITS-1:0] LANE_CREDITS = CREDIT_BITS'(osd_pkg::SEG_CREDITS);

  // y0 = 127 and y1 = 0, so the lane takes it as an empty segment
  localparam logic [63:0] EMPTY_SEGMENT = {24'd0, 22'd0, 7'd127, 7'd0, 1'b0, 3'd0};

  logic        consume;

  // skid buffer
  logic        main_valid;
  logic [63:0] main_data;
  logic        main_user;
  logic        main_last;
  logic [4:0]  main_dest;
  logic [31:0] main_age;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_user;
  logic        skid_last;
  logic [4:0]  skid_dest;
  logic [31:0] skid_age;
  logic        accept;
  logic        main_from_skid;
  logic        main_from_port;
  logic        skid_from_port;
  logic        main_valid_next;
  logic        skid_valid_next;

  assign accept = seg_tvalid && seg_tready;

  always_comb begin
    main_from_skid = 1'b0;
    main_from_port = 1'b0;
    skid_from_port = 1'b0;
    main_valid_next = main_valid;
    skid_valid_next = skid_valid;
    if (skid_valid) begin
      if (consume) begin
        main_from_skid = 1'b1;
        skid_valid_next = 1'b0;
      end
    end else if (accept) begin
      if (main_valid && !consume) begin
        skid_from_port = 1'b1;
        skid_valid_next = 1'b1;
      end else begin
        main_from_port = 1'b1;
        main_valid_next = 1'b1;
      end
    end else if (consume) begin
      main_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      seg_tready <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      seg_tready <= !skid_valid_next;
    end
  end

  // Ages count clocks since the beat was accepted at the port and saturate.
  always_ff @(posedge clk) begin
    if (main_from_skid) begin
      main_data <= skid_data;
      main_user <= skid_user;
      main_last <= skid_last;
      main_dest <= skid_dest;
      main_age <= (skid_age == '1) ? skid_age : skid_age + 32'd1;
    end else if (main_from_port) begin
      main_data <= seg_tdata;
      main_user <= seg_tuser;
      main_last <= seg_tlast;
      main_dest <= seg_tdest;
      main_age <= 32'd1;
    end else if (main_valid && main_age != '1) begin
      main_age <= main_age + 32'd1;
    end
    if (skid_from_port) begin
      skid_data <= seg_tdata;
      skid_user <= seg_tuser;
      skid_last <= seg_tlast;
      skid_dest <= seg_tdest;
      skid_age <= 32'd1;
    end else if (skid_valid && skid_age != '1) begin
      skid_age <= skid_age + 32'd1;
    end
  end

  // lane inputs
  logic [7:0] busy_q;
  logic [7:0] ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      ready_q <= '0;
    end else begin
      busy_q <= lane_busy;
      ready_q <= seg_ready;
    end
  end

  // clock gate
  // Kept open one clock past the last work so that event pulses and
  // seg_valid fall back to zero.
  logic [7:0] lane_engaged;
  logic       work;
  logic       work_q;
  logic       gated_clk;

  assign work = main_valid || (|lane_engaged);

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

  // lane and box lookup
  logic [7:0]       lane_open;
  logic [7:0][4:0]  lane_owner;
  logic [7:0][4:0]  lane_line;
  logic [7:0][CREDIT_BITS-1:0] lane_credits;
  logic [17:0]      box_dropping;
  logic [4:0]       main_line;
  logic [7:0]       open_match;
  logic [7:0]       held_match;
  logic [7:0]       idle_lane;
  logic [7:0]       first_idle;
  logic [7:0]       credit_ok;
  logic [4:0]       open_line;
  logic             open_hit;
  logic             open_credit;
  logic             held_hit;
  logic             out_of_order;
  logic             bad_box;
  logic             dropping;

  assign main_line = main_data[17:13];

  always_comb begin
    open_line = '0;
    for (int l = 0; l < 8; l++) begin
      open_match[l] = lane_open[l] && lane_owner[l] == main_dest;
      held_match[l] = lane_engaged[l] && !lane_open[l] && lane_owner[l] == main_dest;
      idle_lane[l] = !lane_engaged[l] && !busy_q[l];
      credit_ok[l] = lane_credits[l] != '0;
      if (open_match[l])
        open_line = open_line | lane_line[l];
    end
  end

  assign first_idle = idle_lane & (~idle_lane + 8'd1);
  assign open_hit = |open_match;
  assign held_hit = |held_match;
  assign open_credit = |(open_match & credit_ok);
  assign out_of_order = main_line < open_line;
  assign bad_box = main_dest > LAST_BOX;
  assign dropping = !bad_box && box_dropping[main_dest];

  // beat decision
  logic [7:0] send_lane;
  logic       send_empty;
  logic       send_last;
  logic       bind_label;
  logic [7:0] close_lane;
  logic [7:0] line_update;
  logic [7:0] error_lane;
  logic       drop_start;
  logic       drop_end;
  logic       flag_no_lane;
  logic       flag_stray;
  logic       flag_bad_box;

  always_comb begin
    consume = 1'b0;
    send_lane = '0;
    send_empty = 1'b0;
    send_last = main_last;
    bind_label = 1'b0;
    close_lane = '0;
    line_update = '0;
    error_lane = '0;
    drop_start = 1'b0;
    drop_end = 1'b0;
    flag_no_lane = 1'b0;
    flag_stray = 1'b0;
    flag_bad_box = 1'b0;
    if (main_valid) begin
      if (bad_box) begin
        consume = 1'b1;
        flag_bad_box = 1'b1;
      end else if (main_user) begin
        if (open_hit) begin
          // restart closes the open label and keeps the beat
          if (open_credit) begin
            send_lane = open_match;
            send_empty = 1'b1;
            send_last = 1'b1;
            close_lane = open_match;
            error_lane = open_match;
          end
        end else if (!held_hit && (|idle_lane)) begin
          consume = 1'b1;
          send_lane = first_idle;
          bind_label = 1'b1;
          drop_end = 1'b1;
        end else if (&lane_open) begin
          consume = 1'b1;
          flag_no_lane = 1'b1;
          drop_start = !main_last;
          drop_end = main_last;
        end
      end else if (open_hit) begin
        if (out_of_order) begin
          if (!main_last) begin
            consume = 1'b1;
            error_lane = open_match;
          end else if (open_credit) begin
            consume = 1'b1;
            error_lane = open_match;
            send_lane = open_match;
            send_empty = 1'b1;
            close_lane = open_match;
          end
        end else if (open_credit) begin
          consume = 1'b1;
          send_lane = open_match;
          line_update = open_match;
          close_lane = main_last ? open_match : '0;
        end
      end else if (dropping) begin
        consume = 1'b1;
        drop_end = main_last;
      end else begin
        consume = 1'b1;
        flag_stray = 1'b1;
      end
    end
  end

  // lane tracking
  // A lane is done once it is closed, holds all its credits and has shown
  // busy low for three clocks in a row. The margin covers a lane whose busy
  // flag rises a clock or two after its first credit comes back.
  logic [7:0]      done_candidate;
  logic [7:0][1:0] lane_quiet;
  logic [7:0]      lane_done_now;

  for (genvar l = 0; l < 8; l++) begin : g_lane
    assign done_candidate[l] = lane_engaged[l] && !lane_open[l] && !busy_q[l]
                               && lane_credits[l] == LANE_CREDITS;
    assign lane_done_now[l] = done_candidate[l] && lane_quiet[l] == 2'b11;

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        lane_engaged[l] <= 1'b0;
        lane_open[l] <= 1'b0;
        lane_owner[l] <= '0;
        lane_line[l] <= '0;
        lane_credits[l] <= LANE_CREDITS;
        lane_quiet[l] <= '0;
      end else begin
        if (bind_label && first_idle[l]) begin
          lane_engaged[l] <= 1'b1;
          lane_open[l] <= !main_last;
          lane_owner[l] <= main_dest;
          lane_line[l] <= main_line;
        end else begin
          if (lane_done_now[l])
            lane_engaged[l] <= 1'b0;
          if (close_lane[l])
            lane_open[l] <= 1'b0;
          if (line_update[l])
            lane_line[l] <= main_line;
        end
        lane_credits[l] <= lane_credits[l] - CREDIT_BITS'(send_lane[l]) + CREDIT_BITS'(ready_q[l]);
        if (done_candidate[l])
          lane_quiet[l] <= {lane_quiet[l][0], 1'b1};
        else
          lane_quiet[l] <= '0;
      end
    end
  end

  // box drop state
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      box_dropping <= '0;
    end else if (!bad_box) begin
      if (drop_start)
        box_dropping[main_dest] <= 1'b1;
      else if (drop_end)
        box_dropping[main_dest] <= 1'b0;
    end
  end

  // segment bus and events
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      seg_valid <= '0;
      label_start <= '0;
      label_done <= '0;
      lane_error <= '0;
      drop_no_lane <= 1'b0;
      drop_stray <= 1'b0;
      drop_bad_box <= 1'b0;
    end else begin
      seg_valid <= send_lane;
      label_start <= bind_label ? first_idle : '0;
      label_done <= lane_done_now;
      lane_error <= error_lane;
      drop_no_lane <= flag_no_lane;
      drop_stray <= flag_stray;
      drop_bad_box <= flag_bad_box;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (|send_lane) begin
      seg_data <= send_empty ? EMPTY_SEGMENT : main_data;
      seg_last <= send_last;
      seg_box <= main_dest;
    end
    if (bind_label)
      label_age <= main_age;
  end

endmodule
