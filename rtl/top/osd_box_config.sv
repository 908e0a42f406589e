// Active box set of the compositor, loaded as a frame's first beat enters the pipeline.
module osd_box_config (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              load,

  input  logic [17:0][12:0] box_x,
  input  logic [17:0][12:0] box_y,
  input  logic [17:0]       box_enable,
  input  logic [17:0]       box_opaque,
  input  logic [17:0][3:0]  box_window,
  input  logic [17:0][29:0] box_glyph,
  input  logic [17:0][29:0] box_panel,

  output logic [17:0][10:0] active_x,
  output logic [17:0][12:0] active_y,
  output logic [17:0]       active_enable,
  output logic [17:0]       active_opaque,
  output logic [17:0][3:0]  active_window,
  output logic [17:0][29:0] active_glyph,
  output logic [17:0][29:0] active_panel,
  output logic [152:0]      same_window
);

  logic config_clk;

  osd_clock_gate u_gate (
    .clk        (clk),
    .enable     (load | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  // box fields, x in units of four pixels
  always_ff @(posedge config_clk) begin
    for (int b = 0; b < 18; b++) begin
      active_x[b] <= box_x[b][12:2];
    end
    active_y <= box_y;
    active_enable <= box_enable & {18{rst_n}};
    active_opaque <= box_opaque;
    active_window <= box_window;
    active_glyph <= box_glyph;
    active_panel <= box_panel;
  end

  // window equality of box pairs a < b, bit b*(b-1)/2 + a
  always_ff @(posedge config_clk) begin
    for (int b = 1; b < 18; b++) begin
      for (int a = 0; a < b; a++) begin
        same_window[b * (b - 1) / 2 + a] <= (box_window[a] == box_window[b]);
      end
    end
  end

endmodule
