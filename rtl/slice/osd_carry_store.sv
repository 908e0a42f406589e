// Carry store: the shares that cross into the next accumulator word, one signed
// 16-bit sum per word start (entry 0 is never used, so it has no flip-flops). Both
// engines update in S3. When they hit the same entry, which a steep edge does, the
// two shares are added first and entered through one port. The resolve reads the
// entry of its word in S3 and clears it, as does the clear after reset.
module osd_carry_store (
  input  logic        clk,
  input  logic        rst_n,

  // S2
  input  logic        valid_a,
  input  logic [6:0]  index_a,
  input  logic [5:0]  share_a,
  input  logic        valid_b,
  input  logic [6:0]  index_b,
  input  logic [5:0]  share_b,
  input  logic        dir,
  input  logic        resolve_valid,
  input  logic        clear_valid,
  input  logic [6:0]  word,

  // S3
  output logic [15:0] carry
);

  // shares of one clock
  logic       same;
  logic [6:0] amount_a;
  logic [7:0] delta_a;
  logic [7:0] delta_b;

  assign same     = valid_a && valid_b && index_a == index_b;
  assign amount_a = 7'(share_a) + (same ? 7'(share_b) : 7'd0);
  assign delta_a  = dir ? {1'b0, amount_a} : -{1'b0, amount_a};
  assign delta_b  = dir ? {2'b00, share_b} : -{2'b00, share_b};

  // Entry selects are decoded here and registered one-hot, so the read in S3 is
  // an AND-OR tree and not a 128-way mux behind a wide select fan-out.
  logic [127:1] select_a;
  logic [127:1] select_b;

  always_comb begin
    for (int e = 1; e < 128; e++) begin
      select_a[e] = valid_a && index_a == 7'(e);
      select_b[e] = valid_b && !same && index_b == 7'(e);
    end
  end

  logic [127:1] s3_select_a;
  logic [127:1] s3_select_b;
  logic [7:0]   s3_delta_a;
  logic [7:0]   s3_delta_b;
  logic         s3_zero;
  logic [6:0]   s3_word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s3_zero <= 1'b0;
    else
      s3_zero <= resolve_valid || clear_valid;
  end

  // The selects need no reset: a stray update in the first clock after reset
  // lands before the clear has passed that entry.
  always_ff @(posedge clk) begin
    s3_select_a <= select_a;
    s3_select_b <= select_b;
    s3_delta_a  <= delta_a;
    s3_delta_b  <= delta_b;
    s3_word     <= word;
  end

  // entries
  logic [127:0][15:0] entries;
  logic [15:0]        read_a;
  logic [15:0]        read_b;
  logic [15:0]        sum_a;
  logic [15:0]        sum_b;

  assign entries[0] = '0;

  always_comb begin
    read_a = '0;
    read_b = '0;
    for (int e = 1; e < 128; e++) begin
      read_a = read_a | (entries[e] & {16{s3_select_a[e]}});
      read_b = read_b | (entries[e] & {16{s3_select_b[e]}});
    end
  end

  assign sum_a = read_a + 16'(signed'(s3_delta_a));
  assign sum_b = read_b + 16'(signed'(s3_delta_b));
  assign carry = entries[s3_word];

  for (genvar e = 1; e < 128; e++) begin : g_entry
    logic [15:0] value;

    always_ff @(posedge clk) begin
      if (s3_select_a[e])
        value <= sum_a;
      else if (s3_select_b[e])
        value <= sum_b;
      else if (s3_zero && s3_word == 7'(e))
        value <= '0;
    end

    assign entries[e] = value;
  end

endmodule
