// Raster lane: renders one label at a time into coverage words of its box. Edges
// live in a 128-entry edge list, and each clock one edge makes two crossings, one
// per accumulator copy, so four subscanlines take two passes over the list. After
// the passes the resolve turns the line's sums into 32 overlay words.
//
// Pipeline: S0 issue (sequencer), S1 edge read and step, S2 crossing decode and
// accumulator read, S3 read-modify-write and carry store, R4 to R6 resolve, then wr_.
module osd_lane (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        seg_valid,
  input  logic [63:0] seg_data,
  input  logic        seg_last,
  input  logic [4:0]  seg_box,
  output logic        seg_ready,

  output logic        wr_valid,
  output logic [13:0] wr_addr,
  output logic [63:0] wr_data,
  input  logic        wr_ready,

  output logic        lane_busy,
  output logic        lane_overflow,
  output logic        lane_active
);

  if (osd_pkg::CROSSINGS_PER_CLOCK != 2) begin : g_crossings_check
    $error("osd_lane is built for CROSSINGS_PER_CLOCK = 2 only");
  end

  // input buffer
  logic        clearing;
  logic        pop;
  logic        head_valid;
  logic [4:0]  head_line;
  logic [24:0] taken_x;
  logic [21:0] taken_slope;
  logic [1:0]  taken_phase;
  logic [6:0]  taken_last;
  logic        taken_dir;
  logic        credits_owed;

  osd_seg_buffer u_seg_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .seg_valid   (seg_valid),
    .seg_data    (seg_data),
    .seg_box     (seg_box),
    .seg_ready   (seg_ready),
    .hold_credits(clearing),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_line   (head_line),
    .taken_x     (taken_x),
    .taken_slope (taken_slope),
    .taken_phase (taken_phase),
    .taken_last  (taken_last),
    .taken_dir   (taken_dir),
    .credits_owed(credits_owed)
  );

  // S0
  logic       list_read_enable_a;
  logic       list_read_enable_b;
  logic [5:0] list_read_addr;
  logic       wb_pass0;
  logic [6:0] wb_index;
  logic [7:0] kept_count;
  logic       s1_edge;
  logic       s1_new;
  logic       s1_pass;
  logic [6:0] s1_index;
  logic       s1_first;
  logic       s1_half_b;
  logic       s1_from_wb;
  logic       s1_from_wb2;
  logic [4:0] s1_line;
  logic       s1_resolve;
  logic       s1_clear;
  logic [6:0] s1_word;
  logic       label_start;
  logic [4:0] start_box;

  osd_lane_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .beat_valid        (seg_valid),
    .beat_last         (seg_last),
    .beat_box          (seg_box),
    .head_valid        (head_valid),
    .head_line         (head_line),
    .pop               (pop),
    .list_read_enable_a(list_read_enable_a),
    .list_read_enable_b(list_read_enable_b),
    .list_read_addr    (list_read_addr),
    .wb_pass0          (wb_pass0),
    .wb_index          (wb_index),
    .kept_count        (kept_count),
    .s1_edge           (s1_edge),
    .s1_new            (s1_new),
    .s1_pass           (s1_pass),
    .s1_index          (s1_index),
    .s1_first          (s1_first),
    .s1_half_b         (s1_half_b),
    .s1_from_wb        (s1_from_wb),
    .s1_from_wb2       (s1_from_wb2),
    .s1_line           (s1_line),
    .s1_resolve        (s1_resolve),
    .s1_clear          (s1_clear),
    .s1_word           (s1_word),
    .wr_ready          (wr_ready),
    .wr_sent           (wr_valid),
    .label_start       (label_start),
    .start_box         (start_box),
    .clearing          (clearing),
    .lane_busy         (lane_busy),
    .lane_overflow     (lane_overflow)
  );

  // edge list: entries 0..63 in half A, 64..127 in half B
  logic [63:0] list_read_data_a;
  logic [63:0] list_read_data_b;
  logic        list_write_enable_a;
  logic        list_write_enable_b;
  logic [5:0]  list_write_addr;
  logic [63:0] list_write_data;

  osd_rf_64x64 u_edge_rf_a (
    .clk         (clk),
    .read_enable (list_read_enable_a),
    .read_addr   (list_read_addr),
    .read_data   (list_read_data_a),
    .write_enable(list_write_enable_a),
    .write_addr  (list_write_addr),
    .write_data  (list_write_data)
  );

  osd_rf_64x64 u_edge_rf_b (
    .clk         (clk),
    .read_enable (list_read_enable_b),
    .read_addr   (list_read_addr),
    .read_data   (list_read_data_b),
    .write_enable(list_write_enable_b),
    .write_addr  (list_write_addr),
    .write_data  (list_write_data)
  );

  // S1
  logic        s2_cross_a;
  logic        s2_cross_b;
  logic [21:0] s2_x_a;
  logic [21:0] s2_x_b;
  logic        s2_dir;
  logic        s2_resolve;
  logic        s2_clear;
  logic [6:0]  s2_word;

  osd_edge_stepper u_edge_stepper (
    .clk                (clk),
    .rst_n              (rst_n),
    .s1_edge            (s1_edge),
    .s1_new             (s1_new),
    .s1_pass            (s1_pass),
    .s1_index           (s1_index),
    .s1_first           (s1_first),
    .s1_half_b          (s1_half_b),
    .s1_from_wb         (s1_from_wb),
    .s1_from_wb2        (s1_from_wb2),
    .s1_line            (s1_line),
    .s1_resolve         (s1_resolve),
    .s1_clear           (s1_clear),
    .s1_word            (s1_word),
    .new_x              (taken_x),
    .new_slope          (taken_slope),
    .new_phase          (taken_phase),
    .new_last           (taken_last),
    .new_dir            (taken_dir),
    .list_read_data_a   (list_read_data_a),
    .list_read_data_b   (list_read_data_b),
    .list_write_enable_a(list_write_enable_a),
    .list_write_enable_b(list_write_enable_b),
    .list_write_addr    (list_write_addr),
    .list_write_data    (list_write_data),
    .wb_pass0           (wb_pass0),
    .wb_index           (wb_index),
    .kept_count         (kept_count),
    .s2_cross_a         (s2_cross_a),
    .s2_cross_b         (s2_cross_b),
    .s2_x_a             (s2_x_a),
    .s2_x_b             (s2_x_b),
    .s2_dir             (s2_dir),
    .s2_resolve         (s2_resolve),
    .s2_clear           (s2_clear),
    .s2_word            (s2_word)
  );

  // S2: engine A on the even subscanline, engine B on the odd one
  logic        sum_valid_a;
  logic [6:0]  sum_addr_a;
  logic [31:0] sum_delta_a;
  logic        carry_valid_a;
  logic [6:0]  carry_index_a;
  logic [5:0]  carry_share_a;
  logic        sum_valid_b;
  logic [6:0]  sum_addr_b;
  logic [31:0] sum_delta_b;
  logic        carry_valid_b;
  logic [6:0]  carry_index_b;
  logic [5:0]  carry_share_b;

  osd_crossing_engine u_engine_a (
    .crossing   (s2_cross_a),
    .x_high     (s2_x_a),
    .dir        (s2_dir),
    .sum_valid  (sum_valid_a),
    .sum_addr   (sum_addr_a),
    .sum_delta  (sum_delta_a),
    .carry_valid(carry_valid_a),
    .carry_index(carry_index_a),
    .carry_share(carry_share_a)
  );

  osd_crossing_engine u_engine_b (
    .crossing   (s2_cross_b),
    .x_high     (s2_x_b),
    .dir        (s2_dir),
    .sum_valid  (sum_valid_b),
    .sum_addr   (sum_addr_b),
    .sum_delta  (sum_delta_b),
    .carry_valid(carry_valid_b),
    .carry_index(carry_index_b),
    .carry_share(carry_share_b)
  );

  // S2 and S3: accumulator copies
  logic        accum_read_enable_a;
  logic [6:0]  accum_read_addr_a;
  logic [63:0] accum_read_data_a;
  logic        accum_write_enable_a;
  logic [6:0]  accum_write_addr_a;
  logic [63:0] accum_write_data_a;
  logic [63:0] sums_a;
  logic        accum_read_enable_b;
  logic [6:0]  accum_read_addr_b;
  logic [63:0] accum_read_data_b;
  logic        accum_write_enable_b;
  logic [6:0]  accum_write_addr_b;
  logic [63:0] accum_write_data_b;
  logic [63:0] sums_b;

  osd_accumulator u_accum_a (
    .clk          (clk),
    .rst_n        (rst_n),
    .update_valid (sum_valid_a),
    .update_addr  (sum_addr_a),
    .update_delta (sum_delta_a),
    .resolve_valid(s2_resolve),
    .clear_valid  (s2_clear),
    .word         (s2_word),
    .read_enable  (accum_read_enable_a),
    .read_addr    (accum_read_addr_a),
    .read_data    (accum_read_data_a),
    .write_enable (accum_write_enable_a),
    .write_addr   (accum_write_addr_a),
    .write_data   (accum_write_data_a),
    .sums         (sums_a)
  );

  osd_accumulator u_accum_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .update_valid (sum_valid_b),
    .update_addr  (sum_addr_b),
    .update_delta (sum_delta_b),
    .resolve_valid(s2_resolve),
    .clear_valid  (s2_clear),
    .word         (s2_word),
    .read_enable  (accum_read_enable_b),
    .read_addr    (accum_read_addr_b),
    .read_data    (accum_read_data_b),
    .write_enable (accum_write_enable_b),
    .write_addr   (accum_write_addr_b),
    .write_data   (accum_write_data_b),
    .sums         (sums_b)
  );

  osd_rf_128x64 u_accum_rf_a (
    .clk         (clk),
    .read_enable (accum_read_enable_a),
    .read_addr   (accum_read_addr_a),
    .read_data   (accum_read_data_a),
    .write_enable(accum_write_enable_a),
    .write_addr  (accum_write_addr_a),
    .write_data  (accum_write_data_a)
  );

  osd_rf_128x64 u_accum_rf_b (
    .clk         (clk),
    .read_enable (accum_read_enable_b),
    .read_addr   (accum_read_addr_b),
    .read_data   (accum_read_data_b),
    .write_enable(accum_write_enable_b),
    .write_addr  (accum_write_addr_b),
    .write_data  (accum_write_data_b)
  );

  // S3: carry store
  logic [15:0] carry;

  osd_carry_store u_carry_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .valid_a      (carry_valid_a),
    .index_a      (carry_index_a),
    .share_a      (carry_share_a),
    .valid_b      (carry_valid_b),
    .index_b      (carry_index_b),
    .share_b      (carry_share_b),
    .dir          (s2_dir),
    .resolve_valid(s2_resolve),
    .clear_valid  (s2_clear),
    .word         (s2_word),
    .carry        (carry)
  );

  // S3 to R6: resolve
  logic        coverage_valid;
  logic [1:0]  coverage_slot;
  logic [15:0] coverage;

  osd_resolve u_resolve (
    .clk           (clk),
    .rst_n         (rst_n),
    .resolve_valid (s2_resolve),
    .word          (s2_word),
    .sums_a        (sums_a),
    .sums_b        (sums_b),
    .carry         (carry),
    .coverage_valid(coverage_valid),
    .coverage_slot (coverage_slot),
    .coverage      (coverage)
  );

  // wr_
  osd_lane_writer u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .label_start   (label_start),
    .start_box     (start_box),
    .coverage_valid(coverage_valid),
    .coverage_slot (coverage_slot),
    .coverage      (coverage),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data)
  );

  // Work in flight needs no clock edge of its own: while a label or the clear is
  // running lane_busy is 1, and a pipeline stopped by the clock gate resumes where
  // it stood. Segment credits still owed can be left behind when busy falls, and so
  // can write credits on their way back, whose return opens the slice's gate.
  assign lane_active = lane_busy || credits_owed;

endmodule
