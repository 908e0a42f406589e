package osd_pkg;

  // sizing
  localparam int CROSSINGS_PER_CLOCK = 2;
  localparam int NUM_SLICES = 8;
  localparam int NUM_BOXES = 18;
  localparam int LANE_EDGES = 128;
  localparam int LINE_PIXELS = 512;
  localparam int WORD_ADDR_BITS = 14;
  localparam int BANK_ADDR_BITS = 11;

  // credit buffers at the slice ports
  localparam int SEG_CREDITS = 32;
  localparam int WR_CREDITS = 4;
  localparam int BANK_WR_CREDITS = 4;

  // segment fields
  localparam int X_BITS = 24;
  localparam int SLOPE_BITS = 22;
  localparam int SUB_BITS = 7;
  localparam int EDGE_X_BITS = 30;

  function automatic logic [4:0] box_lines(input logic [4:0] box);
    box_lines = (box < 5'd16) ? 5'd27 : 5'd31;
  endfunction

  function automatic logic [13:0] box_base(input logic [4:0] box);
    if (box < 5'd16)
      box_base = 14'(box * 896);
    else
      box_base = 14'(14336 + (box - 5'd16) * 1024);
  endfunction

endpackage
