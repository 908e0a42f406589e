// The compositor blends the overlay coverage of up to 18 label boxes into the
// video, four pixels a clock. Beats pass an input buffer, the box search
// (P, A, B), a delay line matched to the read latency and a five-stage blend.
// Box words are read one word ahead of the beats that use them, and a beat
// waits in B while more words are due than one read a clock can bring.
module osd_compositor (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              vin_valid,
  output logic              vin_ready,
  input  logic [119:0]      vin_data,
  input  logic [15:0]       vin_tag,
  input  logic              vin_sof,
  input  logic              vin_eol,

  output logic              vout_valid,
  input  logic              vout_ready,
  output logic [119:0]      vout_data,
  output logic              vout_sof,
  output logic              vout_eol,

  input  logic [17:0][12:0] box_x,
  input  logic [17:0][12:0] box_y,
  input  logic [17:0]       box_enable,
  input  logic [17:0]       box_opaque,
  input  logic [17:0][3:0]  box_window,
  input  logic [17:0][29:0] box_glyph,
  input  logic [17:0][29:0] box_panel,

  output logic [7:0]        bank_rd_valid,
  output logic [10:0]       bank_rd_addr,
  input  logic [7:0]        rd_valid,
  input  logic [7:0][63:0]  rd_data
);

  // clocks
  logic main_clk;
  logic up_clk;
  logic flow_clk;
  logic busy;
  logic up_move;
  logic flow;

  // The main clock runs a clock after anything is busy. Its gate sits at the
  // root of the compositor's tree, so its enable comes from a flop, never from
  // a port. The input buffer therefore runs on the free clock, and pops only
  // on edges that the main clock passes. A burst after idle costs one edge.
  logic busy_flag;
  logic main_enable;

  always_ff @(posedge clk) begin
    busy_flag <= busy | !rst_n;
  end

  assign main_enable = busy_flag | !rst_n;

  osd_clock_gate u_gate_main (
    .clk        (clk),
    .enable     (main_enable),
    .test_enable(scan_en),
    .gated_clk  (main_clk)
  );

  osd_clock_gate u_gate_up (
    .clk        (main_clk),
    .enable     (up_move | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (up_clk)
  );

  osd_clock_gate u_gate_flow (
    .clk        (main_clk),
    .enable     (flow | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (flow_clk)
  );

  // input buffer
  logic         head_valid;
  logic [119:0] head_data;
  logic [15:0]  head_tag;
  logic         head_sof;
  logic         head_eol;
  logic         input_busy;
  logic         hold;
  logic         take;

  osd_video_in u_video_in (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .vin_valid (vin_valid),
    .vin_ready (vin_ready),
    .vin_data  (vin_data),
    .vin_tag   (vin_tag),
    .vin_sof   (vin_sof),
    .vin_eol   (vin_eol),
    .pop       (up_move & take & main_enable),
    .head_valid(head_valid),
    .head_data (head_data),
    .head_tag  (head_tag),
    .head_sof  (head_sof),
    .head_eol  (head_eol),
    .busy      (input_busy)
  );

  // A frame's first beat waits until the last frame's beats are past the
  // colour lookup, then the active set loads as it enters P.
  logic        p_valid;
  logic        a_valid;
  logic        b_valid;
  logic [17:0] a_start;
  logic [17:0] a_step;
  logic        beats_in_flight;

  assign hold = head_sof & (p_valid | a_valid | b_valid | beats_in_flight);
  assign take = head_valid & !hold;

  // active box set
  logic [17:0][10:0] active_x;
  logic [17:0][12:0] active_y;
  logic [17:0]       active_enable;
  logic [17:0]       active_opaque;
  logic [17:0][3:0]  active_window;
  logic [17:0][29:0] active_glyph;
  logic [17:0][29:0] active_panel;
  logic [152:0]      same_window;

  osd_box_config u_box_config (
    .clk          (main_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load         (take & head_sof),
    .box_x        (box_x),
    .box_y        (box_y),
    .box_enable   (box_enable),
    .box_opaque   (box_opaque),
    .box_window   (box_window),
    .box_glyph    (box_glyph),
    .box_panel    (box_panel),
    .active_x     (active_x),
    .active_y     (active_y),
    .active_enable(active_enable),
    .active_opaque(active_opaque),
    .active_window(active_window),
    .active_glyph (active_glyph),
    .active_panel (active_panel),
    .same_window  (same_window)
  );

  // box search
  logic [119:0]     b_video;
  logic             b_sof;
  logic             b_eol;
  logic [17:0]      b_relevant;
  logic [17:0][8:0] b_row;
  logic [17:0][4:0] b_col;
  logic [3:0]       b_shown;
  logic [3:0][4:0]  b_box;
  logic [3:0]       b_parity;
  logic [3:0][1:0]  b_group;

  osd_box_tracker u_box_tracker (
    .clk          (up_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .take         (take),
    .head_data    (head_data),
    .head_tag     (head_tag),
    .head_sof     (head_sof),
    .head_eol     (head_eol),
    .active_x     (active_x),
    .active_y     (active_y),
    .active_enable(active_enable),
    .active_window(active_window),
    .same_window  (same_window),
    .p_valid      (p_valid),
    .a_valid      (a_valid),
    .a_start      (a_start),
    .a_step       (a_step),
    .b_valid      (b_valid),
    .b_video      (b_video),
    .b_sof        (b_sof),
    .b_eol        (b_eol),
    .b_relevant   (b_relevant),
    .b_row        (b_row),
    .b_col        (b_col),
    .b_shown      (b_shown),
    .b_box        (b_box),
    .b_parity     (b_parity),
    .b_group      (b_group)
  );

  // reads
  logic        q_advance;
  logic        issue;
  logic [4:0]  issue_box;
  logic        issue_parity;
  logic        consume;
  logic [63:0] return_word;
  logic        read_busy;
  logic        slot6_read;
  logic [4:0]  slot6_box;
  logic        slot6_parity;

  assign consume = flow & slot6_read;

  osd_read_net u_read_net (
    .clk          (main_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .flow         (flow),
    .a_valid      (a_valid),
    .a_start      (a_start),
    .a_step       (a_step),
    .b_load       (up_move),
    .b_valid      (b_valid),
    .b_relevant   (b_relevant),
    .b_row        (b_row),
    .b_col        (b_col),
    .q_advance    (q_advance),
    .b_free       (up_move),
    .issue        (issue),
    .issue_box    (issue_box),
    .issue_parity (issue_parity),
    .bank_rd_valid(bank_rd_valid),
    .bank_rd_addr (bank_rd_addr),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .consume      (consume),
    .return_word  (return_word),
    .busy         (read_busy)
  );

  // delay line
  logic             slot7_valid;
  logic [119:0]     slot7_video;
  logic             slot7_sof;
  logic             slot7_eol;
  logic [3:0]       slot7_shown;
  logic [3:0][4:0]  slot7_box;
  logic [3:0]       slot7_parity;
  logic [3:0][1:0]  slot7_group;
  logic             reads_in_flight;

  osd_video_delay u_video_delay (
    .clk            (flow_clk),
    .rst_n          (rst_n),
    .q_advance      (q_advance),
    .issue          (issue),
    .issue_box      (issue_box),
    .issue_parity   (issue_parity),
    .b_video        (b_video),
    .b_sof          (b_sof),
    .b_eol          (b_eol),
    .b_shown        (b_shown),
    .b_box          (b_box),
    .b_parity       (b_parity),
    .b_group        (b_group),
    .slot6_read     (slot6_read),
    .slot6_box      (slot6_box),
    .slot6_parity   (slot6_parity),
    .slot7_valid    (slot7_valid),
    .slot7_video    (slot7_video),
    .slot7_sof      (slot7_sof),
    .slot7_eol      (slot7_eol),
    .slot7_shown    (slot7_shown),
    .slot7_box      (slot7_box),
    .slot7_parity   (slot7_parity),
    .slot7_group    (slot7_group),
    .beats_in_flight(beats_in_flight),
    .reads_in_flight(reads_in_flight)
  );

  // word store
  logic [3:0][3:0] coverage;

  osd_overlay_words u_overlay_words (
    .clk           (main_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .consume       (consume),
    .consume_box   (slot6_box),
    .consume_parity(slot6_parity),
    .return_word   (return_word),
    .shown         (slot7_shown),
    .box           (slot7_box),
    .parity        (slot7_parity),
    .group         (slot7_group),
    .coverage      (coverage)
  );

  // blend
  logic         blend_valid;
  logic [119:0] blend_data;
  logic         blend_sof;
  logic         blend_eol;
  logic         blend_busy;

  osd_blend u_blend (
    .clk          (flow_clk),
    .rst_n        (rst_n),
    .beat_valid   (slot7_valid),
    .beat_video   (slot7_video),
    .beat_sof     (slot7_sof),
    .beat_eol     (slot7_eol),
    .beat_shown   (slot7_shown),
    .beat_box     (slot7_box),
    .beat_coverage(coverage),
    .active_opaque(active_opaque),
    .active_glyph (active_glyph),
    .active_panel (active_panel),
    .out_valid    (blend_valid),
    .out_data     (blend_data),
    .out_sof      (blend_sof),
    .out_eol      (blend_eol),
    .busy         (blend_busy)
  );

  // output
  logic output_busy;

  osd_video_out u_video_out (
    .clk       (main_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (flow & blend_valid),
    .push_data (blend_data),
    .push_sof  (blend_sof),
    .push_eol  (blend_eol),
    .flow      (flow),
    .vout_valid(vout_valid),
    .vout_ready(vout_ready),
    .vout_data (vout_data),
    .vout_sof  (vout_sof),
    .vout_eol  (vout_eol),
    .busy      (output_busy)
  );

  assign busy = input_busy | p_valid | a_valid | b_valid | beats_in_flight | reads_in_flight |
                read_busy | blend_busy | output_busy;

endmodule
