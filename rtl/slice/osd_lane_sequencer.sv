// Issue stage of the raster lane. Every clock it sends at most one operation down
// the pipeline: an edge of pass 0 or pass 1, one accumulator word of the resolve,
// or one word of the clear after reset. Pass 0 reads the old edges and then takes
// the line's new segments straight from the input buffer, pass 1 reads every live
// edge again, and the resolve takes 128 clocks. The first operation of a phase is
// chosen in the clock that ends the previous one, so a line costs exactly 2N + 128.
module osd_lane_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  // label beats
  input  logic       beat_valid,
  input  logic       beat_last,
  input  logic [4:0] beat_box,

  // input buffer head
  input  logic       head_valid,
  input  logic [4:0] head_line,
  output logic       pop,

  // edge list reads
  output logic       list_read_enable_a,
  output logic       list_read_enable_b,
  output logic [5:0] list_read_addr,

  // pass 0 write-back in flight and the compacted count
  input  logic       wb_pass0,
  input  logic [6:0] wb_index,
  input  logic [7:0] kept_count,

  // operation into S1
  output logic       s1_edge,
  output logic       s1_new,
  output logic       s1_pass,
  output logic [6:0] s1_index,
  output logic       s1_first,
  output logic       s1_half_b,
  output logic       s1_from_wb,
  output logic       s1_from_wb2,
  output logic [4:0] s1_line,
  output logic       s1_resolve,
  output logic       s1_clear,
  output logic [6:0] s1_word,

  // write credits and words sent
  input  logic       wr_ready,
  input  logic       wr_sent,

  // lane state
  output logic       label_start,
  output logic [4:0] start_box,
  output logic       clearing,
  output logic       lane_busy,
  output logic       lane_overflow
);

  localparam logic [1:0] PASS0   = 2'd0;
  localparam logic [1:0] PASS1   = 2'd1;
  localparam logic [1:0] RESOLVE = 2'd2;
  localparam logic [1:0] FINISH  = 2'd3;

  localparam logic [7:0] EDGE_LIMIT = 8'(osd_pkg::LANE_EDGES);
  localparam logic [2:0] WR_CREDITS = 3'(osd_pkg::WR_CREDITS);

  logic [1:0] phase;
  logic       rendering;
  logic       label_open;
  logic       last_arrived;
  logic [4:0] label_box;
  logic [4:0] last_line;
  logic [4:0] line;
  logic [7:0] index;
  logic [7:0] old_count;
  logic [7:0] count;
  logic [6:0] word;
  logic [2:0] wr_credits;
  logic [2:0] words_in_flight;

  // buffer head against the current line
  logic head_this_line;
  logic head_old_line;
  logic line_complete;

  assign head_this_line = head_valid && head_line == line;
  assign head_old_line  = head_valid && head_line < line;
  assign line_complete  = head_valid ? (head_line > line) : last_arrived;

  // pass 0
  logic in_pass0;
  logic old_done;
  logic list_full;
  logic read_old;
  logic take_new;
  logic pass0_end;
  logic drop;

  assign in_pass0  = rendering && phase == PASS0;
  assign old_done  = index >= old_count;
  assign list_full = count == EDGE_LIMIT;
  assign read_old  = in_pass0 && !old_done;
  assign take_new  = in_pass0 && old_done && head_this_line && !list_full;
  assign pass0_end = in_pass0 && old_done && !take_new && (list_full || line_complete);

  // Segments of a line whose pass 0 has ended on a full list are dropped as they
  // reach the head, also while later phases run.
  assign drop = rendering && !take_new &&
                (head_old_line || (head_this_line && (phase != PASS0 || list_full)));
  assign pop  = take_new || drop;

  // pass 1
  logic       in_pass1;
  logic       issue_pass1;
  logic [7:0] pass1_index;
  logic       pass1_last;

  assign in_pass1    = rendering && phase == PASS1;
  assign issue_pass1 = in_pass1 || (pass0_end && count != 8'd0);
  assign pass1_index = in_pass1 ? index : 8'd0;
  assign pass1_last  = pass1_index + 8'd1 == count;

  // resolve, one write credit taken per overlay word
  logic       in_resolve;
  logic [6:0] resolve_word;
  logic       issue_resolve;
  logic       reserve;

  assign in_resolve    = rendering && phase == RESOLVE;
  assign resolve_word  = in_resolve ? word : 7'd0;
  assign issue_resolve = (in_resolve && (word[1:0] != 2'd3 || wr_credits != 3'd0)) ||
                         (pass0_end && count == 8'd0);
  assign reserve       = issue_resolve && resolve_word[1:0] == 2'd3;

  // edge reads and the pass 1 bypass
  logic       issue_edge;
  logic [6:0] edge_index;
  logic [6:0] read_index;
  logic       hit_s1_index;
  logic       hit_wb_index;
  logic       hit_s1_zero;
  logic       hit_wb_zero;
  logic       hit_s1;
  logic       hit_wb;
  logic       read_list;

  assign issue_edge = read_old || take_new || issue_pass1;
  assign edge_index = issue_pass1 ? pass1_index[6:0] : index[6:0];

  // Once the old edges are read, the only edge-list read left in pass 0 is entry 0
  // for pass 1, so the address and the bypass test do not wait for the end of pass 0.
  assign read_index   = (in_pass0 && old_done) ? 7'd0 : index[6:0];
  assign hit_s1_index = s1_edge && !s1_pass && s1_index == index[6:0];
  assign hit_wb_index = wb_pass0 && wb_index == index[6:0];
  assign hit_s1_zero  = s1_edge && !s1_pass && s1_index == 7'd0;
  assign hit_wb_zero  = wb_pass0 && wb_index == 7'd0;
  assign hit_s1       = in_pass1 ? hit_s1_index : hit_s1_zero;
  assign hit_wb       = in_pass1 ? hit_wb_index : hit_wb_zero;
  assign read_list    = read_old || (issue_pass1 && !hit_s1 && !hit_wb);

  assign list_read_enable_a = read_list && !read_index[6];
  assign list_read_enable_b = read_list && read_index[6];
  assign list_read_addr     = read_index[5:0];

  // label start and end
  logic label_end;

  // A label ends once its last overlay word has left the lane. The crossbar
  // takes every word that holds a credit, so the credits still on their way
  // back need not be waited for, and contention in the spine does not lengthen
  // the label.
  assign label_end   = rendering && phase == FINISH && words_in_flight == 3'd0 &&
                       last_arrived && !head_valid;
  assign label_start = !clearing && !rendering && (label_open || beat_valid);
  assign start_box   = label_open ? label_box : beat_box;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      label_open   <= 1'b0;
      last_arrived <= 1'b0;
    end else begin
      if (label_end) begin
        label_open   <= 1'b0;
        last_arrived <= 1'b0;
      end
      if (beat_valid) begin
        label_open <= 1'b1;
        if (beat_last)
          last_arrived <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && (!label_open || label_end))
      label_box <= beat_box;
  end

  // write credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_credits      <= WR_CREDITS;
      words_in_flight <= '0;
    end else begin
      wr_credits      <= wr_credits - 3'(reserve) + 3'(wr_ready);
      words_in_flight <= words_in_flight + 3'(reserve) - 3'(wr_sent);
    end
  end

  // phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing  <= 1'b1;
      rendering <= 1'b0;
      phase     <= PASS0;
      line      <= '0;
      index     <= '0;
      old_count <= '0;
      count     <= '0;
      word      <= '0;
    end else if (clearing) begin
      word <= word + 7'd1;
      if (word == 7'd127)
        clearing <= 1'b0;
    end else if (label_start) begin
      rendering <= 1'b1;
      phase     <= PASS0;
      line      <= '0;
      index     <= '0;
      old_count <= '0;
      count     <= '0;
      word      <= '0;
    end else if (rendering) begin
      case (phase)
        PASS0: begin
          if (read_old || take_new)
            index <= index + 8'd1;
          if (take_new)
            count <= count + 8'd1;
          if (pass0_end) begin
            if (count == 8'd0) begin
              phase <= RESOLVE;
              word  <= 7'd1;
            end else if (count == 8'd1) begin
              phase <= RESOLVE;
            end else begin
              phase <= PASS1;
              index <= 8'd1;
            end
          end
        end
        PASS1: begin
          if (pass1_last)
            phase <= RESOLVE;
          else
            index <= index + 8'd1;
        end
        RESOLVE: begin
          if (issue_resolve) begin
            word <= word + 7'd1;
            if (word == 7'd127) begin
              if (line == last_line) begin
                phase <= FINISH;
              end else begin
                line      <= line + 5'd1;
                phase     <= PASS0;
                index     <= '0;
                old_count <= kept_count;
                count     <= kept_count;
              end
            end
          end
        end
        default: begin
          if (label_end)
            rendering <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (label_start)
      last_line <= (start_box < 5'd16) ? 5'd27 : 5'd31;
  end

  // operation register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_edge       <= 1'b0;
      s1_resolve    <= 1'b0;
      s1_clear      <= 1'b0;
      lane_overflow <= 1'b0;
    end else begin
      s1_edge       <= issue_edge;
      s1_resolve    <= issue_resolve;
      s1_clear      <= clearing;
      lane_overflow <= drop;
    end
  end

  always_ff @(posedge clk) begin
    s1_new      <= take_new;
    s1_pass     <= issue_pass1;
    s1_index    <= edge_index;
    s1_first    <= issue_pass1 && pass1_index == 8'd0;
    s1_half_b   <= edge_index[6];
    s1_from_wb  <= issue_pass1 && hit_s1;
    s1_from_wb2 <= issue_pass1 && hit_wb;
    s1_line     <= line;
    s1_word     <= clearing ? word : resolve_word;
  end

  assign lane_busy = clearing || label_open || rendering;

endmodule
