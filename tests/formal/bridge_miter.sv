// Two copies of the APB bridge on the same inputs: the design's, and a copy
// with one change (osd_apb_bridge_changed, written by prove_bridge.py). Every
// output must agree in every cycle, from a start of zeros.
module bridge_miter (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_reset,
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
