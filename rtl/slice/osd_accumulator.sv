// One accumulator copy: 128 words of four signed 16-bit pixel sums in a register
// file. The word is read in S2 and written in S3, where the shares are added to the
// registered read data. An update of the word written in the same clock takes the
// sum from the write register instead, since the register file would return the old
// word. Resolve and clear operations write zero, and resolve passes the sums on.
module osd_accumulator (
  input  logic        clk,
  input  logic        rst_n,

  // S2
  input  logic        update_valid,
  input  logic [6:0]  update_addr,
  input  logic [31:0] update_delta,
  input  logic        resolve_valid,
  input  logic        clear_valid,
  input  logic [6:0]  word,

  // register file
  output logic        read_enable,
  output logic [6:0]  read_addr,
  input  logic [63:0] read_data,
  output logic        write_enable,
  output logic [6:0]  write_addr,
  output logic [63:0] write_data,

  // S3
  output logic [63:0] sums
);

  logic        zero_op;
  logic [6:0]  addr;
  logic        forward;

  logic        s3_update;
  logic        s3_zero;
  logic [6:0]  s3_addr;
  logic [31:0] s3_delta;
  logic        s3_forward;
  logic [63:0] last_written;

  // address and forwarding
  assign zero_op     = resolve_valid || clear_valid;
  assign addr        = zero_op ? word : update_addr;
  assign forward     = write_enable && s3_addr == addr;
  assign read_enable = (update_valid || resolve_valid) && !forward;
  assign read_addr   = addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_update <= 1'b0;
      s3_zero   <= 1'b0;
    end else begin
      s3_update <= update_valid;
      s3_zero   <= zero_op;
    end
  end

  always_ff @(posedge clk) begin
    s3_addr    <= addr;
    s3_delta   <= update_delta;
    s3_forward <= forward;
  end

  // read-modify-write
  logic [63:0] updated;

  assign sums = s3_forward ? last_written : read_data;

  always_comb begin
    for (int i = 0; i < 4; i++)
      updated[16*i +: 16] = sums[16*i +: 16] + 16'(signed'(s3_delta[8*i +: 8]));
  end

  assign write_enable = s3_update || s3_zero;
  assign write_addr   = s3_addr;
  assign write_data   = s3_zero ? 64'd0 : updated;

  always_ff @(posedge clk) begin
    if (write_enable)
      last_written <= write_data;
  end

endmodule
