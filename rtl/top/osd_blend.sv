// Colour lookup and blend of the compositor. A pixel with no box goes through
// with coverage 0 and base = input pixel, which the blend returns unchanged.
module osd_blend (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              beat_valid,
  input  logic [119:0]      beat_video,
  input  logic              beat_sof,
  input  logic              beat_eol,
  input  logic [3:0]        beat_shown,
  input  logic [3:0][4:0]   beat_box,
  input  logic [3:0][3:0]   beat_coverage,

  input  logic [17:0]       active_opaque,
  input  logic [17:0][29:0] active_glyph,
  input  logic [17:0][29:0] active_panel,

  output logic              out_valid,
  output logic [119:0]      out_data,
  output logic              out_sof,
  output logic              out_eol,
  output logic              busy
);

  // colours of the box shown at each pixel
  logic [3:0][29:0] base;
  logic [3:0][29:0] glyph;

  always_comb begin
    logic        hit;
    logic        opaque;
    logic [29:0] panel;
    for (int i = 0; i < 4; i++) begin
      opaque = 1'b0;
      panel = 30'd0;
      glyph[i] = 30'd0;
      for (int b = 0; b < 18; b++) begin
        hit = beat_shown[i] && (beat_box[i] == 5'(b));
        opaque = opaque | (hit & active_opaque[b]);
        panel = panel | (hit ? active_panel[b] : 30'd0);
        glyph[i] = glyph[i] | (hit ? active_glyph[b] : 30'd0);
      end
      base[i] = opaque ? panel : beat_video[30 * i +: 30];
    end
  end

  logic [3:0][29:0]     x_base;
  logic [3:0][29:0]     x_glyph;
  logic [3:0][2:0][3:0] x_coverage;
  logic [5:0]       valid;
  logic [5:0]       sof;
  logic [5:0]       eol;

  // coverage copied once per channel, to spread its load over the products
  always_ff @(posedge clk) begin
    x_base <= base;
    x_glyph <= glyph;
    for (int i = 0; i < 4; i++) begin
      x_coverage[i] <= {3{beat_coverage[i]}};
    end
  end

  // beat flags along the six stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 6'd0;
    end else begin
      valid <= {valid[4:0], beat_valid};
    end
  end

  always_ff @(posedge clk) begin
    sof <= {sof[4:0], beat_sof};
    eol <= {eol[4:0], beat_eol};
  end

  // twelve channels
  for (genvar i = 0; i < 4; i++) begin : g_pixel
    for (genvar c = 0; c < 3; c++) begin : g_channel
      osd_blend_channel u_channel (
        .clk     (clk),
        .base    (x_base[i][10 * c +: 10]),
        .glyph   (x_glyph[i][10 * c +: 10]),
        .coverage(x_coverage[i][c]),
        .result  (out_data[30 * i + 10 * c +: 10])
      );
    end
  end

  assign out_valid = valid[5];
  assign out_sof = sof[5];
  assign out_eol = eol[5];
  assign busy = |valid;

endmodule
