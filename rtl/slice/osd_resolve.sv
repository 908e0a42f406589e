// Resolve back end. Each resolve word brings the sums of both accumulator copies
// and the carry entry of its word (S3). The stages after that add the carry and
// the four pixels within the word (R4), add the running sum of the line (R5) and
// turn each prefix sum into a 4-bit coverage (R6).
module osd_resolve (
  input  logic        clk,
  input  logic        rst_n,

  // S2
  input  logic        resolve_valid,
  input  logic [6:0]  word,

  // S3
  input  logic [63:0] sums_a,
  input  logic [63:0] sums_b,
  input  logic [15:0] carry,

  // R6
  output logic        coverage_valid,
  output logic [1:0]  coverage_slot,
  output logic [15:0] coverage
);

  logic       s3_valid;
  logic [6:0] s3_word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= resolve_valid;
  end

  always_ff @(posedge clk) begin
    s3_word <= word;
  end

  // S3: pixel totals of both copies
  logic [3:0][15:0] total;

  always_comb begin
    for (int i = 0; i < 4; i++)
      total[i] = sums_a[16*i +: 16] + sums_b[16*i +: 16];
  end

  // R4: carry and prefix within the word
  logic             r4_valid;
  logic             r4_first;
  logic [1:0]       r4_slot;
  logic [3:0][15:0] r4_total;
  logic [15:0]      r4_carry;
  logic [15:0]      pair_low;
  logic [15:0]      pair_high;
  logic [3:0][15:0] local_sum;

  always_ff @(posedge clk) begin
    if (!rst_n)
      r4_valid <= 1'b0;
    else
      r4_valid <= s3_valid;
  end

  always_ff @(posedge clk) begin
    r4_first <= s3_word == 7'd0;
    r4_slot  <= s3_word[1:0];
    r4_total <= total;
    r4_carry <= carry;
  end

  assign pair_low     = r4_total[0] + r4_total[1] + r4_carry;
  assign pair_high    = r4_total[2] + r4_total[3];
  assign local_sum[0] = r4_total[0] + r4_carry;
  assign local_sum[1] = pair_low;
  assign local_sum[2] = pair_low + r4_total[2];
  assign local_sum[3] = pair_low + pair_high;

  // R5: running sum of the line
  logic             r5_valid;
  logic             r5_first;
  logic [1:0]       r5_slot;
  logic [3:0][15:0] r5_local;
  logic [15:0]      running;
  logic [15:0]      start;
  logic [3:0][15:0] prefix;

  always_ff @(posedge clk) begin
    if (!rst_n)
      r5_valid <= 1'b0;
    else
      r5_valid <= r4_valid;
  end

  always_ff @(posedge clk) begin
    r5_first <= r4_first;
    r5_slot  <= r4_slot;
    r5_local <= local_sum;
  end

  assign start = r5_first ? 16'd0 : running;

  always_comb begin
    for (int i = 0; i < 4; i++)
      prefix[i] = start + r5_local[i];
  end

  always_ff @(posedge clk) begin
    if (r5_valid)
      running <= prefix[3];
  end

  // R6: coverage
  logic             r6_valid;
  logic [1:0]       r6_slot;
  logic [3:0][15:0] r6_prefix;

  always_ff @(posedge clk) begin
    if (!rst_n)
      r6_valid <= 1'b0;
    else
      r6_valid <= r5_valid;
  end

  always_ff @(posedge clk) begin
    r6_slot   <= r5_slot;
    r6_prefix <= prefix;
  end

  // min(|sum|, 256) * 15 / 256, rounded, without a multiplier
  function automatic logic [3:0] level(input logic [15:0] sum);
    logic        saturated;
    logic [7:0]  magnitude;
    logic [8:0]  clipped;
    logic [12:0] scaled;
    if (sum[15])
      saturated = (sum[14:8] != 7'h7F) || (sum[7:0] == 8'd0);
    else
      saturated = sum[14:8] != 7'd0;
    magnitude = sum[15] ? -sum[7:0] : sum[7:0];
    clipped   = saturated ? 9'd256 : {1'b0, magnitude};
    scaled    = ({clipped, 4'd0} - 13'(clipped)) + 13'd128;
    return scaled[11:8];
  endfunction

  always_comb begin
    for (int i = 0; i < 4; i++)
      coverage[4*i +: 4] = level(r6_prefix[i]);
  end

  assign coverage_valid = r6_valid;
  assign coverage_slot  = r6_slot;

endmodule
