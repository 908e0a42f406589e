// Packs four resolve words (16 pixels) into one overlay word and sends it on wr_
// with the label's word address. The write credit was already taken when the last
// of the four words was issued, so a beat always goes out when it is complete.
module osd_lane_writer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        label_start,
  input  logic [4:0]  start_box,

  input  logic        coverage_valid,
  input  logic [1:0]  coverage_slot,
  input  logic [15:0] coverage,

  output logic        wr_valid,
  output logic [13:0] wr_addr,
  output logic [63:0] wr_data
);

  // rows of 32 words: box base / 32 is 28 * box, or 448 + 32 * (box - 16)
  logic [8:0] first_row;

  assign first_row = (start_box < 5'd16) ?
                     ((9'(start_box) << 5) - (9'(start_box) << 2)) :
                     (9'd448 + (9'(start_box[0]) << 5));

  logic [8:0]  row;
  logic [4:0]  column;
  logic [47:0] packed_levels;

  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_valid <= 1'b0;
    else
      wr_valid <= coverage_valid && coverage_slot == 2'd3;
  end

  always_ff @(posedge clk) begin
    if (label_start) begin
      row    <= first_row;
      column <= '0;
    end else if (coverage_valid && coverage_slot == 2'd3) begin
      column <= column + 5'd1;
      if (column == 5'd31)
        row <= row + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (coverage_valid) begin
      if (coverage_slot == 2'd3) begin
        wr_data <= {coverage, packed_levels};
        wr_addr <= {row, column};
      end else begin
        case (coverage_slot)
          2'd0: packed_levels[15:0] <= coverage;
          2'd1: packed_levels[31:16] <= coverage;
          default: packed_levels[47:32] <= coverage;
        endcase
      end
    end
  end

endmodule
