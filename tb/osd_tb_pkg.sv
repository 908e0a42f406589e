// Testbench constants, register map and reference compositor
package osd_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BOXES = 18;
  localparam int LANES = 8;
  localparam int LINE_PIXELS = 512;
  localparam int LINE_WORDS = 32;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ERROR = 12'h008;
  localparam logic [11:0] REG_LANE_CYCLES = 12'h040;
  localparam logic [11:0] REG_BOX = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4F53_4401;

  // ERROR register bits
  localparam int ERROR_OVERFLOW = 8;
  localparam int ERROR_NO_LANE = 16;
  localparam int ERROR_STRAY = 17;
  localparam int ERROR_BAD_BOX = 18;

  // register order within a box, as in the case files
  localparam int POS = 0;
  localparam int CTRL = 1;
  localparam int GLYPH = 2;
  localparam int PANEL = 3;

  // window tags of a video frame
  localparam int TAG_SELECT = 0;
  localparam int TAG_MIXED = 1;
  localparam int TAG_HASH = 2;
  localparam int TAG_STRIPES = 3;

  // a box as the compositor sees it
  typedef struct packed {
    logic        enable;
    logic        opaque;
    logic [3:0]  window;
    logic [15:0] left;
    logic [15:0] top;
    logic [15:0] lines;
    logic [29:0] glyph;
    logic [29:0] panel;
  } box_view_t;

  typedef box_view_t box_views_t [BOXES];

  function automatic int box_lines(input int box);
    return (box < 16) ? 28 : 32;
  endfunction

  function automatic logic [11:0] box_reg_addr(input int box, input int index);
    return 12'(int'(REG_BOX) + 16 * box + 4 * index);
  endfunction

  function automatic logic [31:0] box_reg_mask(input int index);
    case (index)
      POS: return 32'h1FFF_1FFF;
      CTRL: return 32'h0000_00F3;
      default: return 32'h3FFF_FFFF;
    endcase
  endfunction

  // x bits [1:0] are ignored
  function automatic box_view_t box_view(input int box, input logic [31:0] position, input logic [31:0] control,
                                         input logic [31:0] glyph, input logic [31:0] panel);
    box_view_t view;
    view.enable = control[0];
    view.opaque = control[1];
    view.window = control[7:4];
    view.left = {1'b0, position[12:2], 2'b00};
    view.top = {3'b000, position[28:16]};
    view.lines = 16'(box_lines(box));
    view.glyph = glyph[29:0];
    view.panel = panel[29:0];
    return view;
  endfunction

  function automatic bit box_covers(input box_view_t view, input int x, input int y);
    return view.enable && x >= int'(view.left) && x < int'(view.left) + LINE_PIXELS && y >= int'(view.top) &&
           y < int'(view.top) + int'(view.lines);
  endfunction

  // lowest enabled box over the pixel whose window matches the tag, or -1
  function automatic int select_box(const ref box_views_t views, input int x, input int y, input logic [3:0] tag);
    for (int box = 0; box < BOXES; box++)
      if (views[box].window == tag && box_covers(views[box], x, y))
        return box;
    return -1;
  endfunction

  function automatic logic [9:0] blend_channel(input logic [9:0] base, input logic [9:0] glyph,
                                               input logic [3:0] coverage);
    int sum;
    sum = int'(base) * (15 - int'(coverage)) + int'(glyph) * int'(coverage) + 7;
    return 10'(sum / 15);
  endfunction

  function automatic logic [29:0] blend_pixel(input logic [29:0] base, input logic [29:0] glyph,
                                              input logic [3:0] coverage);
    logic [29:0] result;
    for (int channel = 0; channel < 3; channel++)
      result[10 * channel +: 10] = blend_channel(base[10 * channel +: 10], glyph[10 * channel +: 10], coverage);
    return result;
  endfunction

  function automatic logic [29:0] compose_pixel(input box_view_t view, input bit selected, input logic [29:0] video,
                                                input logic [3:0] coverage);
    if (!selected)
      return video;
    return blend_pixel(view.opaque ? view.panel : video, view.glyph, coverage);
  endfunction

  function automatic string choose(input bit condition, input string when_true, input string when_false);
    return condition ? when_true : when_false;
  endfunction

  // stimulus hash
  function automatic logic [31:0] mix(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] h;
    h = a * 32'h9E37_79B1;
    h = h ^ ((b + 32'h7F4A_7C15) * 32'h85EB_CA77);
    h = h ^ ((c + 32'h1656_67B1) * 32'hC2B2_AE3D);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  // Each driver draws from its own xorshift state, seeded from +seed, so a
  // run gives the same stimulus in every simulator.
  function automatic logic [31:0] random_seed(input logic [31:0] salt);
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    return mix(32'(seed), salt, 32'h5EED) | 32'h1;
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  // Filled by the probes that the project's probe check binds into every clock
  // gate cell, register file and slice. Sign-off binds none, because its
  // benches may not reach inside the design, so these counts stay at 0 there.
  bit          gates_watched;
  int unsigned gate_probes;
  int unsigned gate_edges;
  string       first_gate;
  int unsigned file_probes;
  int unsigned file_clock_faults;
  string       first_file_fault;
  int unsigned label_probes;
  int unsigned label_faults;
  string       first_label_fault;
  int unsigned label_fault_kinds[string];
  int unsigned label_gap_least = '1;

endpackage
