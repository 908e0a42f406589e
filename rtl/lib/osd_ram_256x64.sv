// Overlay bank: 256 x 64 single-port SRAM
module osd_ram_256x64 (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram_256x64 u_macro (
    .rd_out (read_data),
    .wd_in  (write_data),
    .addr_in(addr),
    .we_in  (write_enable),
    .ce_in  (chip_enable),
    .clk    (clk)
  );

endmodule
