// Scan outputs of the slice testbench, bound into the bench by check_slice_bench.py

module osd_slice_tb_scan_watch (
  input logic       clk,
  input logic [1:0] scan_out
);

  int unsigned toggles [2];
  int unsigned idle_clocks;
  int unsigned idle_unknown;
  logic [1:0]  last_out;
  logic [1:0]  idle_first;
  bit          watching;

  initial begin
    toggles = '{0, 0};
    idle_clocks = 0;
    idle_unknown = 0;
    last_out = 'x;
    watching = 1'b0;
  end

  // The bench raises gates_watched for exactly its idle window, and ends
  // the run in the time step that closes it, so the summary is printed last.
  always @(negedge clk) begin
    for (int chain = 0; chain < 2; chain++) begin
      if (!$isunknown({last_out[chain], scan_out[chain]}) && scan_out[chain] != last_out[chain])
        toggles[chain]++;
    end
    last_out = scan_out;

    if (osd_slice_tb_pkg::gates_watched) begin
      if (!watching)
        idle_first = scan_out;
      watching = 1'b1;
      idle_clocks++;
      if ($isunknown(scan_out))
        idle_unknown++;
    end
  end

  final begin
    $display("scan watch: toggles over the run: scan_out[0] %0d, scan_out[1] %0d", toggles[0], toggles[1]);
    if (idle_clocks != 0)
      $display("scan watch: idle window %0d clocks, scan_out %b at its start, unknown in %0d clocks",
               idle_clocks, idle_first, idle_unknown);
  end

endmodule

bind osd_slice_tb osd_slice_tb_scan_watch u_scan_watch (.clk(clk), .scan_out(scan_out));
