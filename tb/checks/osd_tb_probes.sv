// Probes for the top-level testbench, bound by module name into every clock
// gate cell and register file, so that they stand in the RTL and the netlists
// alike, and into every slice, where the label probe reads the lane's
// sequencer by hierarchical name and so stands in the RTL only. Only the
// project's probe check compiles this file.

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

// Beats reach the sequencer only at the times the top's intake allows: never
// during the clear, never after the label's last beat, and at least
// MIN_GAP clocks after the last label_end, so that a label always starts
// from its own first beat. The slice testbench breaks all of these on
// purpose, so this probe is bound in the top's runs only.
module osd_tb_label_probe #(
  parameter int unsigned MIN_GAP = 9
) (
  input logic clk,
  input logic rst_n,
  input logic beat_valid,
  input logic clearing,
  input logic label_open,
  input logic last_arrived,
  input logic label_start,
  input logic label_end
);

  int unsigned since_end = '1;
  int unsigned gap;

  initial osd_tb_pkg::label_probes++;

  function automatic void fault(input string kind, input string what, input string where);
    if (osd_tb_pkg::label_faults == 0)
      osd_tb_pkg::first_label_fault = $sformatf("%s at %0.3f ns in %s", what, $realtime, where);
    osd_tb_pkg::label_faults++;
    osd_tb_pkg::label_fault_kinds[kind]++;
  endfunction

  // free-running clock, since the lane's own clock stops while it idles
  always @(posedge clk) begin
    gap = (label_end === 1'b1) ? 0 : since_end;
    if (rst_n === 1'b1) begin
      if (beat_valid === 1'b1) begin
        if (clearing !== 1'b0)
          fault("beat during the clear", "beat during the clear", $sformatf("%m"));
        if (last_arrived !== 1'b0)
          fault("beat after the last beat", "beat after the label's last beat", $sformatf("%m"));
        if (gap < MIN_GAP)
          fault("beat too soon after label_end", $sformatf("beat %0d clocks after label_end", gap), $sformatf("%m"));
        if (gap < osd_tb_pkg::label_gap_least)
          osd_tb_pkg::label_gap_least = gap;
      end
      if (label_start === 1'b1 && label_open !== 1'b0)
        fault("label_start with label_open set", "label_start with label_open set", $sformatf("%m"));
    end
    if (label_end === 1'b1)
      since_end = 1;
    else if (since_end != '1)
      since_end++;
  end

endmodule

bind ICGx1_ASAP7_75t_R osd_tb_gate_probe u_gate_probe (.gated_clk(GCLK));
bind fakeregfile_64x64 osd_tb_file_probe u_file_probe (
  .write_clk(wclk), .read_clk(rclk), .write_enable(wen_in), .write_mask(wmask_in));
bind fakeregfile_128x64 osd_tb_file_probe u_file_probe (
  .write_clk(wclk), .read_clk(rclk), .write_enable(wen_in), .write_mask(wmask_in));
bind osd_slice osd_tb_label_probe u_label_probe (
  .clk         (clk),
  .rst_n       (u_lane.u_sequencer.rst_n),
  .beat_valid  (u_lane.u_sequencer.beat_valid),
  .clearing    (u_lane.u_sequencer.clearing),
  .label_open  (u_lane.u_sequencer.label_open),
  .last_arrived(u_lane.u_sequencer.last_arrived),
  .label_start (u_lane.u_sequencer.label_start),
  .label_end   (u_lane.u_sequencer.label_end));
