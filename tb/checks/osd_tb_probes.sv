// Probes for the top-level testbench, bound by module name into every clock
// gate cell and register file, so that they stand in the RTL and the netlists
// alike. Only the project's probe check compiles this file.

// Counts a clock gate's output edges while the bench watches the gates.
module osd_tb_gate_probe (
  input logic gated_clk
);

  initial osd_tb_pkg::gate_probes++;

  always @(posedge gated_clk) begin
    if (osd_tb_pkg::gates_watched) begin
      if (osd_tb_pkg::gate_edges == 0)
        osd_tb_pkg::first_gate = $sformatf("%m");
      osd_tb_pkg::gate_edges++;
    end
  end

endmodule

// Both clock pins of a register file must carry the same clock, and every
// write must have its mask at all ones.
module osd_tb_file_probe (
  input logic        write_clk,
  input logic        read_clk,
  input logic        write_enable,
  input logic [63:0] write_mask
);

  timeunit 1ns;
  timeprecision 1ps;

  realtime write_rise = 0.0;
  realtime read_rise = 0.0;

  initial osd_tb_pkg::file_probes++;

  function automatic void fault(input string what, input string where);
    if (osd_tb_pkg::file_clock_faults == 0)
      osd_tb_pkg::first_file_fault = $sformatf("%s at %0.3f ns in %s", what, $realtime, where);
    osd_tb_pkg::file_clock_faults++;
  endfunction

  always @(posedge write_clk) begin
    write_rise = $realtime;
    if (write_enable === 1'b1 && write_mask !== '1)
      fault("write mask not all ones", $sformatf("%m"));
  end

  always @(posedge read_clk)
    read_rise = $realtime;

  // The rises are compared half a period later, once both have landed.
  always @(negedge read_clk)
    if (write_rise != read_rise)
      fault("write clock rose apart from the read clock", $sformatf("%m"));

endmodule

bind ICGx1_ASAP7_75t_R osd_tb_gate_probe u_gate_probe (.gated_clk(GCLK));
bind fakeregfile_64x64 osd_tb_file_probe u_file_probe (
  .write_clk(wclk), .read_clk(rclk), .write_enable(wen_in), .write_mask(wmask_in));
bind fakeregfile_128x64 osd_tb_file_probe u_file_probe (
  .write_clk(wclk), .read_clk(rclk), .write_enable(wen_in), .write_mask(wmask_in));
