// Behavioural model of the fakeregfile_64x64 macro (one read port, one write port)
module fakeregfile_64x64 (
  output reg  [63:0] rdata_out,
  input       [63:0] wdata_in,
  input       [5:0]  raddr_in,
  input       [5:0]  waddr_in,
  input       [63:0] wmask_in,
  input              wen_in,
  input              ren_in,
  input              wclk,
  input              rclk
);

  reg [63:0] mem [0:63];

  // Same address on one edge of both clocks: the read returns the old word.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // write port, masked per bit
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

endmodule
