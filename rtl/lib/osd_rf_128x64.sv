// 128 x 64 register file, one read and one write port on one clock
module osd_rf_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data
);

  fakeregfile_128x64 u_macro (
    .rdata_out(read_data),
    .wdata_in (write_data),
    .raddr_in (read_addr),
    .waddr_in (write_addr),
    .wmask_in ({64{1'b1}}),
    .wen_in   (write_enable),
    .ren_in   (read_enable),
    .wclk     (clk),
    .rclk     (clk)
  );

endmodule
