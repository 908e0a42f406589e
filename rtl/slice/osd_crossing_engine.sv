// One crossing engine (S2). From x on its subscanline it finds the accumulator word
// and the signed shares of the two pixels beside the crossing. A share that falls
// into the next word goes to the carry store instead, and a crossing left of the
// box puts a full step on pixel 0.
module osd_crossing_engine (
  input  logic        crossing,
  input  logic [21:0] x_high,
  input  logic        dir,

  output logic        sum_valid,
  output logic [6:0]  sum_addr,
  output logic [31:0] sum_delta,

  output logic        carry_valid,
  output logic [6:0]  carry_index,
  output logic [5:0]  carry_share
);

  logic [15:0] pixel;
  logic [5:0]  fraction;
  logic        left;
  logic        right;
  logic [6:0]  word;
  logic [1:0]  slot;

  assign pixel    = x_high[21:6];
  assign fraction = x_high[5:0];
  assign left     = pixel[15];
  assign right    = !pixel[15] && (pixel[14:9] != 6'd0);
  assign word     = pixel[8:2];
  assign slot     = pixel[1:0];

  // signed shares
  logic [6:0] near_amount;
  logic [7:0] near_share;
  logic [7:0] far_share;
  logic [7:0] full_share;

  assign near_amount = 7'd64 - 7'(fraction);
  assign near_share  = dir ? {1'b0, near_amount} : -{1'b0, near_amount};
  assign far_share   = dir ? {2'b00, fraction} : -{2'b00, fraction};
  assign full_share  = dir ? 8'h40 : 8'hC0;

  always_comb begin
    sum_delta = '0;
    if (left) begin
      sum_delta[7:0] = full_share;
    end else begin
      case (slot)
        2'd0: sum_delta[15:0] = {far_share, near_share};
        2'd1: sum_delta[23:8] = {far_share, near_share};
        2'd2: sum_delta[31:16] = {far_share, near_share};
        default: sum_delta[31:24] = near_share;
      endcase
    end
  end

  assign sum_valid   = crossing && !right;
  assign sum_addr    = left ? 7'd0 : word;
  // Pixel 511 has no right neighbour: its carry index wraps to entry 0, which holds nothing.
  assign carry_valid = crossing && !left && !right && slot == 2'd3;
  assign carry_index = word + 7'd1;
  assign carry_share = fraction;

endmodule
