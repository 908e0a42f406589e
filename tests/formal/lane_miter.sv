// Lock-step miters of the lane's issue stage (osd_lane_sequencer) and edge stage
// (osd_edge_stepper). The design's two stages run as wired in osd_lane, on
// free inputs and free edge-list read data, and a changed copy of one stage
// (the *_changed modules, written by prove_lane.py) runs beside its original on
// the same inputs. Where every output of the copy agrees with the original in
// every cycle, the changed lane makes the same steps as the design's, from a
// start of zeros, so no output of the lane can differ.

// The changed sequencer beside the design's
module sequencer_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic        beat_last,
  input  logic [4:0]  beat_box,
  input  logic        head_valid,
  input  logic [4:0]  head_line,
  input  logic [24:0] new_x,
  input  logic [21:0] new_slope,
  input  logic [1:0]  new_phase,
  input  logic [6:0]  new_last,
  input  logic        new_dir,
  input  logic        wr_ready,
  input  logic        wr_sent,
  input  logic [63:0] list_read_data_a,
  input  logic [63:0] list_read_data_b
);

  logic       pop, read_a, read_b, s1_edge, s1_new, s1_pass, s1_first, s1_half_b, s1_from_wb;
  logic       s1_from_wb2, s1_resolve, s1_clear, label_start, clearing, lane_busy, lane_overflow;
  logic       write_a, write_b, wb_pass0, s2_cross_a, s2_cross_b, s2_dir, s2_resolve, s2_clear;
  logic [5:0] read_addr, write_addr;
  logic [6:0] s1_index, s1_word, wb_index, s2_word;
  logic [4:0] s1_line, start_box;
  logic [7:0] kept_count;
  logic [63:0] write_data;
  logic [21:0] s2_x_a, s2_x_b;

  lane_stages u_design (.*);

  logic       pop_1, read_a_1, read_b_1, s1_edge_1, s1_new_1, s1_pass_1, s1_first_1;
  logic       s1_half_b_1, s1_from_wb_1, s1_from_wb2_1, s1_resolve_1, s1_clear_1;
  logic       label_start_1, clearing_1, lane_busy_1, lane_overflow_1;
  logic [5:0] read_addr_1;
  logic [6:0] s1_index_1, s1_word_1;
  logic [4:0] s1_line_1, start_box_1;

  osd_lane_sequencer_changed u_changed (
    .clk, .rst_n, .beat_valid, .beat_last, .beat_box, .head_valid, .head_line, .pop(pop_1),
    .list_read_enable_a(read_a_1), .list_read_enable_b(read_b_1), .list_read_addr(read_addr_1),
    .wb_pass0, .wb_index, .kept_count, .s1_edge(s1_edge_1), .s1_new(s1_new_1), .s1_pass(s1_pass_1),
    .s1_index(s1_index_1), .s1_first(s1_first_1), .s1_half_b(s1_half_b_1), .s1_from_wb(s1_from_wb_1),
    .s1_from_wb2(s1_from_wb2_1), .s1_line(s1_line_1), .s1_resolve(s1_resolve_1), .s1_clear(s1_clear_1),
    .s1_word(s1_word_1), .wr_ready, .wr_sent, .label_start(label_start_1), .start_box(start_box_1),
    .clearing(clearing_1), .lane_busy(lane_busy_1), .lane_overflow(lane_overflow_1)
  );

  // The edge stepper reads s1_from_wb2 only where s1_from_wb is 0, so a
  // difference under s1_from_wb = 1 reaches nothing. The registers of the two
  // sequencers are asserted equal too, so that the proof can be inductive.
  always_comb begin
    assert (u_changed.label_open == u_design.u_sequencer.label_open);
    assert (u_changed.last_arrived == u_design.u_sequencer.last_arrived);
    assert (u_changed.label_box == u_design.u_sequencer.label_box);
    assert (u_changed.last_line == u_design.u_sequencer.last_line);
    assert (u_changed.wr_credits == u_design.u_sequencer.wr_credits);
    assert (u_changed.words_in_flight == u_design.u_sequencer.words_in_flight);
    assert (u_changed.rendering == u_design.u_sequencer.rendering);
    assert (u_changed.phase == u_design.u_sequencer.phase);
    assert (u_changed.line == u_design.u_sequencer.line);
    assert (u_changed.index == u_design.u_sequencer.index);
    assert (u_changed.old_count == u_design.u_sequencer.old_count);
    assert (u_changed.count == u_design.u_sequencer.count);
    assert (u_changed.word == u_design.u_sequencer.word);
    assert (!(u_design.u_sequencer.issue_pass1 && !u_design.u_sequencer.hit_s1) ||
            u_changed.hit_wb == u_design.u_sequencer.hit_wb);
    assert (pop_1 == pop);
    assert (read_a_1 == read_a);
    assert (read_b_1 == read_b);
    assert (read_addr_1 == read_addr);
    assert (s1_edge_1 == s1_edge);
    assert (s1_new_1 == s1_new);
    assert (s1_pass_1 == s1_pass);
    assert (s1_index_1 == s1_index);
    assert (s1_first_1 == s1_first);
    assert (s1_half_b_1 == s1_half_b);
    assert (s1_from_wb_1 == s1_from_wb);
    assert (s1_from_wb || s1_from_wb2_1 == s1_from_wb2);
    assert (s1_line_1 == s1_line);
    assert (s1_resolve_1 == s1_resolve);
    assert (s1_clear_1 == s1_clear);
    assert (s1_word_1 == s1_word);
    assert (label_start_1 == label_start);
    assert (start_box_1 == start_box);
    assert (clearing_1 == clearing);
    assert (lane_busy_1 == lane_busy);
    assert (lane_overflow_1 == lane_overflow);
  end

endmodule

// The changed edge stepper beside the design's. The edge list itself is not
// modelled: reads return free data. A write that only one side makes leaves the
// entry different between the two lanes, which is harmless until the entry is
// read. So one entry, picked by the solver (tracked), is followed: it is
// marked when one side alone writes it and cleared when both write it, and it
// must never be read while marked. With that, both lanes read the same words.
module stepper_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic        beat_last,
  input  logic [4:0]  beat_box,
  input  logic        head_valid,
  input  logic [4:0]  head_line,
  input  logic [24:0] new_x,
  input  logic [21:0] new_slope,
  input  logic [1:0]  new_phase,
  input  logic [6:0]  new_last,
  input  logic        new_dir,
  input  logic        wr_ready,
  input  logic        wr_sent,
  input  logic [63:0] list_read_data_a,
  input  logic [63:0] list_read_data_b,
  input  logic [6:0]  pick
);

  logic       pop, read_a, read_b, s1_edge, s1_new, s1_pass, s1_first, s1_half_b, s1_from_wb;
  logic       s1_from_wb2, s1_resolve, s1_clear, label_start, clearing, lane_busy, lane_overflow;
  logic       write_a, write_b, wb_pass0, s2_cross_a, s2_cross_b, s2_dir, s2_resolve, s2_clear;
  logic [5:0] read_addr, write_addr;
  logic [6:0] s1_index, s1_word, wb_index, s2_word;
  logic [4:0] s1_line, start_box;
  logic [7:0] kept_count;
  logic [63:0] write_data;
  logic [21:0] s2_x_a, s2_x_b;

  lane_stages u_design (.*);

  // the tracked entry: picked freely in the first cycle, then held
  logic       picked;
  logic [6:0] tracked_held;
  logic [6:0] tracked;

  always_ff @(posedge clk) begin
    picked <= 1'b1;
    if (!picked)
      tracked_held <= pick;
  end

  assign tracked = picked ? tracked_held : pick;

  logic        write_a_1, write_b_1, wb_pass0_1, dir_1, resolve_1, clear_1, cross_a_1, cross_b_1;
  logic [5:0]  write_addr_1;
  logic [63:0] write_data_1;
  logic [6:0]  wb_index_1, word_1;
  logic [7:0]  kept_count_1;
  logic [21:0] x_a_1, x_b_1;

  osd_edge_stepper_changed u_changed (
    .clk, .rst_n, .s1_edge, .s1_new, .s1_pass, .s1_index, .s1_first, .s1_half_b, .s1_from_wb,
    .s1_from_wb2, .s1_line, .s1_resolve, .s1_clear, .s1_word, .new_x, .new_slope, .new_phase,
    .new_last, .new_dir, .list_read_data_a, .list_read_data_b, .list_write_enable_a(write_a_1),
    .list_write_enable_b(write_b_1), .list_write_addr(write_addr_1), .list_write_data(write_data_1),
    .wb_pass0(wb_pass0_1), .wb_index(wb_index_1), .kept_count(kept_count_1), .s2_cross_a(cross_a_1),
    .s2_cross_b(cross_b_1), .s2_x_a(x_a_1), .s2_x_b(x_b_1), .s2_dir(dir_1), .s2_resolve(resolve_1),
    .s2_clear(clear_1), .s2_word(word_1)
  );

  // tracked entry
  logic writes_0;
  logic writes_1;
  logic reads;
  logic differs;

  assign writes_0 = write_addr == tracked[5:0] && (tracked[6] ? write_b : write_a);
  assign writes_1 = write_addr_1 == tracked[5:0] && (tracked[6] ? write_b_1 : write_a_1);
  assign reads    = read_addr == tracked[5:0] && (tracked[6] ? read_b : read_a);

  always_ff @(posedge clk) begin
    if (writes_0 != writes_1)
      differs <= 1'b1;
    else if (writes_0)
      differs <= 1'b0;
  end

  // Where a different entry can lie: at or past the compacted count of the
  // line, past every entry pass 0 has taken unless that write is still on its
  // way, or in the slot that the write-back register holds in pass 1.
  logic in_pass0;
  logic in_pass1;
  logic first_pending;
  logic wb_pass1;
  logic pass0_pending;
  logic [7:0] entry;

  assign in_pass0      = u_design.u_sequencer.in_pass0;
  assign in_pass1      = u_design.u_sequencer.in_pass1;
  assign entry         = {1'b0, tracked};
  assign wb_pass1      = u_changed.wb_valid && !wb_pass0;
  assign first_pending = s1_edge && s1_pass && s1_first;
  assign pass0_pending = (s1_edge && !s1_pass && s1_index == tracked) || (wb_pass0 && wb_index == tracked);

  always_comb begin
    assert (!in_pass0 || !(wb_pass1 || (s1_edge && s1_pass)));
    assert (!(in_pass0 && differs) || (entry >= kept_count && entry >= u_design.u_sequencer.old_count &&
            (entry >= u_design.u_sequencer.index || pass0_pending)));
    assert (!(in_pass1 && differs) || pass0_pending || (wb_pass1 && wb_index == tracked) ||
            (entry >= u_design.u_sequencer.count && (first_pending || entry >= kept_count)));
    assert (!(!in_pass0 && !in_pass1 && differs) || (wb_pass1 && wb_index == tracked) ||
            entry >= kept_count || (entry >= u_design.u_sequencer.count && first_pending));
    assert (!(reads && differs));
    assert (u_changed.kept == u_design.u_edge_stepper.kept);
    assert (u_changed.wb_data == u_design.u_edge_stepper.wb_data);
    assert (u_changed.wb2_data == u_design.u_edge_stepper.wb2_data);
    assert (write_addr_1 == write_addr);
    assert (write_data_1 == write_data);
    assert (wb_pass0_1 == wb_pass0);
    assert (wb_index_1 == wb_index);
    assert (kept_count_1 == kept_count);
    assert (cross_a_1 == s2_cross_a);
    assert (cross_b_1 == s2_cross_b);
    assert (x_a_1 == s2_x_a);
    assert (x_b_1 == s2_x_b);
    assert (dir_1 == s2_dir);
    assert (resolve_1 == s2_resolve);
    assert (clear_1 == s2_clear);
    assert (word_1 == s2_word);
  end

endmodule

// The design's sequencer and edge stepper, wired as in osd_lane
module lane_stages (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic        beat_last,
  input  logic [4:0]  beat_box,
  input  logic        head_valid,
  input  logic [4:0]  head_line,
  input  logic [24:0] new_x,
  input  logic [21:0] new_slope,
  input  logic [1:0]  new_phase,
  input  logic [6:0]  new_last,
  input  logic        new_dir,
  input  logic        wr_ready,
  input  logic        wr_sent,
  input  logic [63:0] list_read_data_a,
  input  logic [63:0] list_read_data_b,
  output logic        pop,
  output logic        read_a,
  output logic        read_b,
  output logic [5:0]  read_addr,
  output logic        s1_edge,
  output logic        s1_new,
  output logic        s1_pass,
  output logic [6:0]  s1_index,
  output logic        s1_first,
  output logic        s1_half_b,
  output logic        s1_from_wb,
  output logic        s1_from_wb2,
  output logic [4:0]  s1_line,
  output logic        s1_resolve,
  output logic        s1_clear,
  output logic [6:0]  s1_word,
  output logic        label_start,
  output logic [4:0]  start_box,
  output logic        clearing,
  output logic        lane_busy,
  output logic        lane_overflow,
  output logic        write_a,
  output logic        write_b,
  output logic [5:0]  write_addr,
  output logic [63:0] write_data,
  output logic        wb_pass0,
  output logic [6:0]  wb_index,
  output logic [7:0]  kept_count,
  output logic        s2_cross_a,
  output logic        s2_cross_b,
  output logic [21:0] s2_x_a,
  output logic [21:0] s2_x_b,
  output logic        s2_dir,
  output logic        s2_resolve,
  output logic        s2_clear,
  output logic [6:0]  s2_word
);

  osd_lane_sequencer u_sequencer (
    .clk, .rst_n, .beat_valid, .beat_last, .beat_box, .head_valid, .head_line, .pop,
    .list_read_enable_a(read_a), .list_read_enable_b(read_b), .list_read_addr(read_addr),
    .wb_pass0, .wb_index, .kept_count, .s1_edge, .s1_new, .s1_pass, .s1_index, .s1_first,
    .s1_half_b, .s1_from_wb, .s1_from_wb2, .s1_line, .s1_resolve, .s1_clear, .s1_word,
    .wr_ready, .wr_sent, .label_start, .start_box, .clearing, .lane_busy, .lane_overflow
  );

  osd_edge_stepper u_edge_stepper (
    .clk, .rst_n, .s1_edge, .s1_new, .s1_pass, .s1_index, .s1_first, .s1_half_b, .s1_from_wb,
    .s1_from_wb2, .s1_line, .s1_resolve, .s1_clear, .s1_word, .new_x, .new_slope, .new_phase,
    .new_last, .new_dir, .list_read_data_a, .list_read_data_b, .list_write_enable_a(write_a),
    .list_write_enable_b(write_b), .list_write_addr(write_addr), .list_write_data(write_data),
    .wb_pass0, .wb_index, .kept_count, .s2_cross_a, .s2_cross_b, .s2_x_a, .s2_x_b, .s2_dir,
    .s2_resolve, .s2_clear, .s2_word
  );

  // Invariants of the two stages, proved with the rest: counts within the list,
  // pass 0 and pass 1 counting as they should, and the compacted count of pass 1
  // never ahead of the edge being written back.
  always_comb begin
    assert (u_sequencer.count <= 8'd128 && u_sequencer.old_count <= 8'd128 && kept_count <= 8'd128);
    assert (!(u_sequencer.clearing && u_sequencer.rendering));
    assert (!(u_sequencer.in_pass0 || u_sequencer.in_pass1) || u_sequencer.word == 7'd0);
    assert (!u_sequencer.in_pass0 || (u_sequencer.index <= u_sequencer.old_count ?
            u_sequencer.count == u_sequencer.old_count : u_sequencer.count == u_sequencer.index));
    assert (!u_sequencer.in_pass1 || (u_sequencer.index >= 8'd1 && u_sequencer.index < u_sequencer.count));
    assert (!u_sequencer.in_pass1 || (s1_edge && s1_pass && s1_index == u_sequencer.index[6:0] - 7'd1));
    assert (!(s1_edge && s1_pass) || s1_first == (s1_index == 7'd0));
    assert (!(s1_edge && s1_pass && !s1_first) || kept_count <= {1'b0, s1_index});
  end

endmodule
