// Segment input buffer of the lane. Beats are clipped to the box height as they
// arrive, and empty segments are consumed on arrival, so the entries only hold
// segments that become edges. The buffer holds a whole line of new segments, so
// that the stream can fill it a line ahead while other lanes take their bursts. One credit goes back per clock for every beat
// taken from the buffer and every empty beat. Credits wait while the lane clears.
module osd_seg_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        seg_valid,
  input  logic [63:0] seg_data,
  input  logic [4:0]  seg_box,
  output logic        seg_ready,
  input  logic        hold_credits,

  input  logic        pop,
  output logic        head_valid,
  output logic [4:0]  head_line,

  output logic [24:0] taken_x,
  output logic [21:0] taken_slope,
  output logic [1:0]  taken_phase,
  output logic [6:0]  taken_last,
  output logic        taken_dir,

  output logic        credits_owed
);

  localparam int DEPTH = osd_pkg::SEG_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;
  localparam int ENTRY_BITS = 62;

  // segment fields
  logic signed [23:0] x0;
  logic signed [21:0] slope;
  logic [6:0]  first_sub;
  logic [6:0]  last_sub;
  logic        dir;

  assign x0        = seg_data[63:40];
  assign slope     = seg_data[39:18];
  assign first_sub = seg_data[17:11];
  assign last_sub  = seg_data[10:4];
  assign dir       = seg_data[3];

  // clip to the box
  logic [6:0]  box_last_sub;
  logic [6:0]  clipped_last;
  logic        empty;

  assign box_last_sub = (seg_box < 5'd16) ? 7'd111 : 7'd127;
  assign clipped_last = (last_sub > box_last_sub) ? box_last_sub : last_sub;
  assign empty        = (last_sub < first_sub) || (first_sub > box_last_sub);

  // An edge that starts on an odd subscanline is stored with x at the even one
  // before it, where the edge list keeps x, and its skip flag drops that crossing.
  logic signed [24:0] x_even;

  assign x_even = first_sub[0] ? (25'(x0) - 25'(slope)) : 25'(x0);

  // storage
  logic [ENTRY_BITS-1:0] entries [DEPTH];
  logic [POINTER_BITS-1:0] write_ptr;
  logic [POINTER_BITS-1:0] read_ptr;
  logic [COUNT_BITS-1:0]   fill;
  logic       push;

  assign push = seg_valid && !empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      fill      <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr + POINTER_BITS'(1);
      if (pop)
        read_ptr <= read_ptr + POINTER_BITS'(1);
      fill <= fill + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Every beat is written into the free slot at write_ptr, and only a segment that
  // is not empty advances the pointer. The slot is free whenever a beat can arrive,
  // since the sender holds no credit while the buffer is full, so the write enables
  // do not wait for the empty test.
  always_ff @(posedge clk) begin
    if (seg_valid)
      entries[write_ptr] <= {x_even, slope, first_sub, clipped_last, dir};
  end

  // head of the buffer
  logic [ENTRY_BITS-1:0] head;
  logic [4:0]            next_line;

  assign head       = entries[read_ptr];
  assign head_valid = fill != '0;

  // The head's start line is kept in its own register, because the issue stage
  // compares it with the current line at the start of its longest path.
  assign next_line = (fill > COUNT_BITS'(pop)) ? entries[read_ptr + POINTER_BITS'(pop)][14:10] : first_sub[6:2];

  always_ff @(posedge clk) begin
    head_line <= next_line;
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      taken_x     <= head[61:37];
      taken_slope <= head[36:15];
      taken_phase <= head[9:8];
      taken_last  <= head[7:1];
      taken_dir   <= head[0];
    end
  end

  // credit return, one clock later for an empty beat
  logic [COUNT_BITS-1:0] owed;
  logic [COUNT_BITS-1:0] owed_total;
  logic       give;
  logic       empty_taken;

  assign owed_total = owed + COUNT_BITS'(pop) + COUNT_BITS'(empty_taken);
  assign give       = !hold_credits && owed_total != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed        <= '0;
      seg_ready   <= 1'b0;
      empty_taken <= 1'b0;
    end else begin
      owed        <= owed_total - COUNT_BITS'(give);
      seg_ready   <= give;
      empty_taken <= seg_valid && empty;
    end
  end

  assign credits_owed = owed != '0 || seg_ready || empty_taken;

endmodule
