// As bridge_miter, with the core reset level reaching both bridges as it does
// in the top: through the two pclk flops of u_core_reset_level, which the
// bridge's own APB reset clears (osd_reset_ctrl).
module bridge_level_miter (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        reset_flag,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  logic [31:0] prdata_a, prdata_b;
  logic        pready_a, pready_b, pslverr_a, pslverr_b;
  logic        req_a, req_b, write_a, write_b;
  logic [9:0]  word_a, word_b;
  logic [29:0] wdata_a, wdata_b;
  logic        core_reset;

  osd_sync_2ff #(.WIDTH(1)) u_level (.clk(pclk), .rst_n, .async_in(reset_flag), .sync_out(core_reset));

  osd_apb_bridge u_design (
    .pclk, .rst_n, .core_reset, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr,
    .apb_pwdata, .apb_prdata(prdata_a), .apb_pready(pready_a), .apb_pslverr(pslverr_a),
    .req(req_a), .write(write_a), .word(word_a), .wdata(wdata_a), .ack, .rdata
  );

  osd_apb_bridge_changed u_changed (
    .pclk, .rst_n, .core_reset, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr,
    .apb_pwdata, .apb_prdata(prdata_b), .apb_pready(pready_b), .apb_pslverr(pslverr_b),
    .req(req_b), .write(write_b), .word(word_b), .wdata(wdata_b), .ack, .rdata
  );

  always_comb begin
    assert (prdata_a == prdata_b);
    assert (pready_a == pready_b);
    assert (pslverr_a == pslverr_b);
    assert (req_a == req_b);
    assert (write_a == write_b);
    assert (word_a == word_b);
    assert (wdata_a == wdata_b);
  end

endmodule
