// Behavioural model of the fakeram_256x64 macro (single port, 256 x 64)
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input       [63:0] wd_in,
  input       [7:0]  addr_in,
  input              we_in,
  input              ce_in,
  input              clk
);

  reg [63:0] mem [0:255];

  // A write cycle also reads, so rd_out takes the word as it was before the write.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
