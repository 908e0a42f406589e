// Edge stage of the lane (S1). It takes the edge of the issued operation from the
// edge list, from the segment just taken out of the input buffer, or from its own
// write-back registers when pass 1 reads an edge whose pass 0 write has not landed
// yet. It decides the two crossings of the pass, steps x by two slopes and writes
// the entry back, in place in pass 0 and compacted in pass 1, where edges retire.
module osd_edge_stepper (
  input  logic        clk,
  input  logic        rst_n,

  // operation from the issue stage
  input  logic        s1_edge,
  input  logic        s1_new,
  input  logic        s1_pass,
  input  logic [6:0]  s1_index,
  input  logic        s1_first,
  input  logic        s1_half_b,
  input  logic        s1_from_wb,
  input  logic        s1_from_wb2,
  input  logic [4:0]  s1_line,
  input  logic        s1_resolve,
  input  logic        s1_clear,
  input  logic [6:0]  s1_word,

  // segment taken from the input buffer
  input  logic [24:0] new_x,
  input  logic [21:0] new_slope,
  input  logic [1:0]  new_phase,
  input  logic [6:0]  new_last,
  input  logic        new_dir,

  // edge list
  input  logic [63:0] list_read_data_a,
  input  logic [63:0] list_read_data_b,
  output logic        list_write_enable_a,
  output logic        list_write_enable_b,
  output logic [5:0]  list_write_addr,
  output logic [63:0] list_write_data,
  output logic        wb_pass0,
  output logic [6:0]  wb_index,
  output logic [7:0]  kept_count,

  // crossings into S2
  output logic        s2_cross_a,
  output logic        s2_cross_b,
  output logic [21:0] s2_x_a,
  output logic [21:0] s2_x_b,
  output logic        s2_dir,
  output logic        s2_resolve,
  output logic        s2_clear,
  output logic [6:0]  s2_word
);

  // write-back registers
  logic        wb_valid;
  logic [63:0] wb_data;
  logic [63:0] wb2_data;

  // entry source
  logic [63:0] list_entry;
  logic [63:0] stored;

  assign list_entry = s1_half_b ? list_read_data_b : list_read_data_a;
  assign stored     = s1_from_wb ? wb_data : (s1_from_wb2 ? wb2_data : list_entry);

  logic signed [29:0] x;
  logic signed [21:0] slope;
  logic [6:0]  last_sub;
  logic        dir;
  logic        skip_even;
  logic        hold;

  // A new segment whose first subscanline lies in pass 1 makes no crossing in
  // pass 0 and keeps its x.
  always_comb begin
    if (s1_new) begin
      x         = 30'(signed'(new_x));
      slope     = new_slope;
      last_sub  = new_last;
      dir       = new_dir;
      skip_even = new_phase[0];
      hold      = new_phase[1];
    end else begin
      x         = stored[63:34];
      slope     = stored[33:12];
      last_sub  = stored[11:5];
      dir       = stored[4];
      skip_even = stored[3];
      hold      = 1'b0;
    end
  end

  // crossings of the pass
  logic [6:0] even_sub;
  logic [6:0] odd_sub;
  logic       cross_a;
  logic       cross_b;

  assign even_sub = {s1_line, s1_pass, 1'b0};
  assign odd_sub  = {s1_line, s1_pass, 1'b1};
  assign cross_a  = s1_edge && !hold && !skip_even && last_sub >= even_sub;
  assign cross_b  = s1_edge && !hold && last_sub >= odd_sub;

  // stepping
  logic signed [29:0] x_odd;
  logic signed [29:0] x_step;
  logic signed [29:0] x_next;

  assign x_odd  = x + 30'(slope);
  assign x_step = x + (30'(slope) <<< 1);
  assign x_next = hold ? x : x_step;

  // write-back, retiring in pass 1
  logic       keep;
  logic [7:0] kept;
  logic [7:0] kept_base;
  logic [6:0] write_index;

  assign keep        = !s1_pass || last_sub[6:2] > s1_line;
  assign kept_base   = s1_first ? 8'd0 : kept;
  assign write_index = s1_pass ? kept_base[6:0] : s1_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept     <= '0;
      wb_valid <= 1'b0;
      wb_pass0 <= 1'b0;
    end else begin
      if (s1_edge && s1_pass)
        kept <= kept_base + 8'(keep);
      wb_valid <= s1_edge && keep;
      wb_pass0 <= s1_edge && !s1_pass;
    end
  end

  always_ff @(posedge clk) begin
    wb_index <= write_index;
    wb_data  <= {x_next, slope, last_sub, dir, hold && skip_even, 3'b000};
    wb2_data <= wb_data;
  end

  assign kept_count          = kept;
  assign list_write_enable_a = wb_valid && !wb_index[6];
  assign list_write_enable_b = wb_valid && wb_index[6];
  assign list_write_addr     = wb_index[5:0];
  assign list_write_data     = wb_data;

  // S2 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_cross_a <= 1'b0;
      s2_cross_b <= 1'b0;
      s2_resolve <= 1'b0;
      s2_clear   <= 1'b0;
    end else begin
      s2_cross_a <= cross_a;
      s2_cross_b <= cross_b;
      s2_resolve <= s1_resolve;
      s2_clear   <= s1_clear;
    end
  end

  always_ff @(posedge clk) begin
    s2_x_a  <= x[29:8];
    s2_x_b  <= x_odd[29:8];
    s2_dir  <= dir;
    s2_word <= s1_word;
  end

endmodule
