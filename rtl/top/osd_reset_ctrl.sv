// Reset generation for both clock domains. The core reset is synchronized,
// held for 40 more clocks by a stretch counter, and handed to every spine unit
// and every slice from a register of its own. The APB domain takes presetn
// through its own synchronizer. It sees the core reset as a level that the
// core holds up until the APB domain's copy of it has come back, so that the
// bridge sees every core reset, however short against pclk, and the register
// file takes no request until it has.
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
  output logic       apb_core_reset,
  output logic       bridge_hold
);

  localparam logic [5:0] STRETCH_LAST = 6'd39;

  logic       core_rst_n_sync;
  logic [5:0] stretch_count;
  logic       core_reset;
  logic       apb_reset_flag;
  logic       apb_reset_pend;
  logic       apb_reset_seen;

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

  // Core reset level for the APB domain, a four-phase handshake with the
  // APB domain's synchronizer, whose output comes back through two flops as
  // apb_reset_seen. The flag rises with the core reset, once the copy of the
  // last rise has gone low (until then pend keeps the reset), and falls once
  // the core reset has ended and the copy of this rise is back. The core
  // never waits for pclk; only the register file's handshake does, through
  // bridge_hold. A copy still high from the last round is never taken for
  // the answer to a new rise, since the flag rises only while the copy
  // reads low.
  always_ff @(posedge clk) begin
    apb_reset_flag <= (apb_reset_flag && core_reset)
        || (!apb_reset_seen && (apb_reset_flag || apb_reset_pend || core_reset));
    apb_reset_pend <= apb_reset_seen && (apb_reset_pend || (core_reset && !apb_reset_flag));
  end

  assign bridge_hold = apb_reset_flag || apb_reset_pend;

  // The level synchronizer is cleared by the APB reset, so that the flag and
  // its copy are known after presetn even in simulation from X. With presetn
  // low the copy reads low, and the flag, if raised, waits for the release.
  osd_sync_2ff #(
    .WIDTH(1)
  ) u_core_reset_level (
    .clk     (pclk),
    .rst_n   (apb_rst_n),
    .async_in(apb_reset_flag),
    .sync_out(apb_core_reset)
  );

  // The APB domain's copy back into the core domain. It has no reset: after
  // a core reset it must still show a copy that is high.
  osd_sync_2ff #(
    .WIDTH(1)
  ) u_apb_reset_seen (
    .clk     (clk),
    .rst_n   (1'b1),
    .async_in(apb_core_reset),
    .sync_out(apb_reset_seen)
  );

endmodule
