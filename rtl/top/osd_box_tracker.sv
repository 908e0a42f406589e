// Position and box search of the compositor, three stages that move together.
// P counts x and y from the frame and line flags, and A compares the beat with
// every active box. B keeps, of the boxes that cover the beat, the lowest-index
// one of each window, since no other can be shown, and marks where such a box
// needs a word it has not asked for yet. That is its first word on the line
// (start) or the next word of a run (step). B's box fields also serve as the
// previous beat for A, so B's data only loads with a real beat.
module osd_box_tracker (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              take,
  input  logic [119:0]      head_data,
  input  logic [15:0]       head_tag,
  input  logic              head_sof,
  input  logic              head_eol,

  input  logic [17:0][10:0] active_x,
  input  logic [17:0][12:0] active_y,
  input  logic [17:0]       active_enable,
  input  logic [17:0][3:0]  active_window,
  input  logic [152:0]      same_window,

  output logic              p_valid,
  output logic              a_valid,
  output logic [17:0]       a_start,
  output logic [17:0]       a_step,
  output logic              b_valid,
  output logic [119:0]      b_video,
  output logic              b_sof,
  output logic              b_eol,
  output logic [17:0]       b_relevant,
  output logic [17:0][8:0]  b_row,
  output logic [17:0][4:0]  b_col,
  output logic [3:0]        b_shown,
  output logic [3:0][4:0]   b_box,
  output logic [3:0]        b_parity,
  output logic [3:0][1:0]   b_group
);

  // P: beat position, x in units of four pixels
  logic [11:0]  next_x;
  logic [13:0]  next_y;
  logic [11:0]  beat_x;
  logic [13:0]  beat_y;
  logic [119:0] p_video;
  logic [15:0]  p_tag;
  logic         p_sof;
  logic         p_eol;
  logic         p_first;
  logic [11:0]  p_x;
  logic [13:0]  p_y;

  assign beat_x = head_sof ? 12'd0 : next_x;
  assign beat_y = head_sof ? 14'd0 : next_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_x <= 12'd0;
      next_y <= 14'd0;
    end else if (take) begin
      if (head_eol) begin
        next_x <= 12'd0;
        next_y <= (beat_y == 14'h3fff) ? beat_y : beat_y + 14'd1;
      end else begin
        next_x <= (beat_x == 12'hfff) ? beat_x : beat_x + 12'd1;
        next_y <= beat_y;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    p_video <= head_data;
    p_tag <= head_tag;
    p_sof <= head_sof;
    p_eol <= head_eol;
    p_first <= (beat_x == 12'd0);
    p_x <= beat_x;
    p_y <= beat_y;
  end

  // A: cover and offsets in every box
  logic [17:0]      covering;
  logic [17:0][4:0] col;
  logic [17:0][1:0] group;
  logic [17:0][4:0] line;
  logic [3:0][17:0] match;

  // Each range check splits the offset at the box size. The low bits are
  // subtracted and the high bits only compared, against the box's high part
  // plus one where the low part borrows.
  always_comb begin
    logic [7:0] low_x;
    logic [5:0] low_y;
    logic [4:0] next_high_x;
    logic [8:0] next_high_y;
    logic       inside_x;
    logic       inside_y;
    for (int b = 0; b < 18; b++) begin
      low_x = {1'b0, p_x[6:0]} - {1'b0, active_x[b][6:0]};
      low_y = {1'b0, p_y[4:0]} - {1'b0, active_y[b][4:0]};
      next_high_x = {1'b0, active_x[b][10:7]} + 5'd1;
      next_high_y = {1'b0, active_y[b][12:5]} + 9'd1;
      inside_x = low_x[7] ? (p_x[11:7] == next_high_x) : (p_x[11:7] == {1'b0, active_x[b][10:7]});
      inside_y = (low_y[5] ? (p_y[13:5] == next_high_y) : (p_y[13:5] == {1'b0, active_y[b][12:5]})) &&
                 (b >= 16 || low_y[4:2] != 3'b111);
      covering[b] = active_enable[b] && inside_x && inside_y;
      col[b] = low_x[6:2];
      group[b] = low_x[1:0];
      line[b] = low_y[4:0];
      for (int i = 0; i < 4; i++) begin
        match[i][b] = (active_window[b] == p_tag[4 * i +: 4]);
      end
    end
  end

  logic [119:0]     a_video;
  logic             a_sof;
  logic             a_eol;
  logic             a_first;
  logic [17:0]      a_cover;
  logic [17:0][4:0] a_col;
  logic [17:0][1:0] a_group;
  logic [17:0][4:0] a_line;
  logic [3:0][17:0] a_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= p_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_video <= p_video;
    a_sof <= p_sof;
    a_eol <= p_eol;
    a_first <= p_first;
    a_cover <= covering;
    a_col <= col;
    a_group <= group;
    a_line <= line;
    a_match <= match;
  end

  // B: boxes that can be shown, words they need, box of each pixel
  logic [17:0]      relevant;
  logic [17:0][8:0] row;
  logic [3:0]       shown;
  logic [3:0][4:0]  box;
  logic [3:0]       parity;
  logic [3:0][1:0]  pixel_group;

  always_comb begin
    logic       hidden;
    logic       near;
    logic       same_word;
    logic       next_word;
    logic [4:0] prev_next_col;
    for (int b = 0; b < 18; b++) begin
      hidden = 1'b0;
      for (int a = 0; a < b; a++) begin
        hidden = hidden | (a_cover[a] & same_window[b * (b - 1) / 2 + a]);
      end
      relevant[b] = a_cover[b] & !hidden;

      near = !a_first & b_relevant[b];
      prev_next_col = b_col[b] + 5'd1;
      same_word = near & (b_col[b] == a_col[b]);
      next_word = near & (prev_next_col == a_col[b]);
      a_step[b] = relevant[b] & next_word;
      a_start[b] = relevant[b] & !same_word & !next_word;

      if (b < 16) begin
        row[b] = 9'(28 * b) + {4'd0, a_line[b]};
      end else begin
        row[b] = {4'(b - 2), a_line[b]};
      end
    end
  end

  // relevant boxes have distinct windows, so each match is one-hot
  always_comb begin
    logic [17:0] hit;
    for (int i = 0; i < 4; i++) begin
      hit = relevant & a_match[i];
      shown[i] = |hit;
      box[i] = 5'd0;
      parity[i] = 1'b0;
      pixel_group[i] = 2'd0;
      for (int b = 0; b < 18; b++) begin
        box[i] = box[i] | (hit[b] ? 5'(b) : 5'd0);
        parity[i] = parity[i] | (hit[b] & a_col[b][0]);
        pixel_group[i] = pixel_group[i] | (hit[b] ? a_group[b] : 2'd0);
      end
    end
  end

  logic b_clk;

  osd_clock_gate u_gate_b (
    .clk        (clk),
    .enable     (a_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (b_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge b_clk) begin
    b_video <= a_video;
    b_sof <= a_sof;
    b_eol <= a_eol;
    b_relevant <= relevant;
    b_row <= row;
    b_col <= a_col;
    b_shown <= shown;
    b_box <= box;
    b_parity <= parity;
    b_group <= pixel_group;
  end

endmodule
