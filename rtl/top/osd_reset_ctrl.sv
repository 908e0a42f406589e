// Reset generation for both clock domains. The core reset is synchronized,
// held for 40 more clocks by a stretch counter, and handed to every spine unit
// and every slice from a register of its own. The APB domain takes presetn
// through its own synchronizer and sees the core reset level through two flops.
module osd_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       presetn,
  output logic       intake_rst_n,
  output logic       xbar_rst_n,
  output logic       regs_rst_n,
  output logic       compositor_rst_n,
  output logic [7:0] slice_rst_n,
  output logic       apb_rst_n,
  output logic       apb_core_reset
);

  localparam logic [5:0] STRETCH_LAST = 6'd39;

  logic       core_rst_n_sync;
  logic [5:0] stretch_count;
  logic       core_reset;

  // core reset synchronizer
  osd_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(core_rst_n_sync)
  );

  // stretch counter
  always_ff @(posedge clk) begin
    if (!core_rst_n_sync) begin
      stretch_count <= '0;
      core_reset <= 1'b1;
    end else if (core_reset) begin
      stretch_count <= stretch_count + 6'd1;
      core_reset <= (stretch_count != STRETCH_LAST);
    end
  end

  // one reset register per unit and per slice
  always_ff @(posedge clk) begin
    intake_rst_n <= !core_reset;
    xbar_rst_n <= !core_reset;
    regs_rst_n <= !core_reset;
    compositor_rst_n <= !core_reset;
    slice_rst_n <= {8{!core_reset}};
  end

  // APB reset synchronizer
  osd_reset_sync u_apb_reset_sync (
    .clk      (pclk),
    .rst_n_in (presetn),
    .rst_n_out(apb_rst_n)
  );

  // The level synchronizer has no reset, so the bridge sees the true core
  // state from its first clock after presetn is released.
  osd_sync_2ff #(
    .WIDTH(1)
  ) u_core_reset_level (
    .clk     (pclk),
    .rst_n   (1'b1),
    .async_in(core_reset),
    .sync_out(apb_core_reset)
  );

endmodule
