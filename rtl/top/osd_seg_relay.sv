// Register stage of the segment bus at the spine centre. The intake sits by
// the stream's ports at the south edge, and the bus reaches slices up to
// 400 um away, so it is registered once halfway. The credits absorb the clock.
module osd_seg_relay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic [4:0]  in_box,

  output logic [7:0]  out_valid,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic [4:0]  out_box
);

  logic gated_clk;

  osd_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     ((|in_valid) || (|out_valid) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      out_valid <= '0;
    else
      out_valid <= in_valid;
  end

  always_ff @(posedge gated_clk) begin
    out_data <= in_data;
    out_last <= in_last;
    out_box  <= in_box;
  end

endmodule
