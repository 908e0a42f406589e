// One 10-bit channel of the compositor blend, five stages:
// floor((base * (15 - c) + glyph * c + 7) / 15).
module osd_blend_channel (
  input  logic       clk,
  input  logic [9:0] base,
  input  logic [9:0] glyph,
  input  logic [3:0] coverage,
  output logic [9:0] result
);

  logic [3:0]  keep;
  logic [11:0] base_low;
  logic [11:0] base_high;
  logic [11:0] glyph_low;
  logic [11:0] glyph_high;
  logic [13:0] base_part;
  logic [13:0] glyph_part;
  logic [13:0] numerator_plus_one;
  logic [17:0] times_17;
  logic [25:0] times_4369;

  assign keep = 4'd15 - coverage;

  // partial products, two coverage bits each
  always_ff @(posedge clk) begin
    base_low <= (keep[0] ? {2'd0, base} : 12'd0) + (keep[1] ? {1'b0, base, 1'b0} : 12'd0);
    base_high <= (keep[2] ? {2'd0, base} : 12'd0) + (keep[3] ? {1'b0, base, 1'b0} : 12'd0);
    glyph_low <= (coverage[0] ? {2'd0, glyph} : 12'd0) + (coverage[1] ? {1'b0, glyph, 1'b0} : 12'd0);
    glyph_high <= (coverage[2] ? {2'd0, glyph} : 12'd0) + (coverage[3] ? {1'b0, glyph, 1'b0} : 12'd0);
  end

  // products
  always_ff @(posedge clk) begin
    base_part <= {2'd0, base_low} + {base_high, 2'd0};
    glyph_part <= {2'd0, glyph_low} + {glyph_high, 2'd0};
  end

  // numerator + 1, at most 15,353
  always_ff @(posedge clk) begin
    numerator_plus_one <= base_part + glyph_part + 14'd8;
  end

  // floor(n / 15) = ((n + 1) * 4369) >> 16 for n < 65,535, and 4369 = 17 * 257
  always_ff @(posedge clk) begin
    times_17 <= {numerator_plus_one, 4'd0} + {4'd0, numerator_plus_one};
  end

  assign times_4369 = {times_17, 8'd0} + {8'd0, times_17};

  always_ff @(posedge clk) begin
    result <= times_4369[25:16];
  end

endmodule
