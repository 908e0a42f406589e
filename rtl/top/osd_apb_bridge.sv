// APB3 slave in the pclk domain. Each access goes to the register file over a
// four-phase req/ack handshake. The address, data and direction registers load
// only while req and the synchronized ack are both low, so they hold still
// whenever the core samples them. While the core is in reset an access ends
// with PSLVERR and is never passed on.
module osd_apb_bridge (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_reset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req,
  output logic        write,
  output logic [9:0]  word,
  output logic [29:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  logic psel_q;
  logic penable_q;
  logic ack_sync;
  logic finished;
  logic idle;
  logic access;

  // port registers
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q <= apb_psel;
      penable_q <= apb_penable;
    end
  end

  // The ack synchronizer keeps running through presetn, so after the release
  // the bridge waits for an ack still high from an abandoned access.
  osd_sync_2ff #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk     (pclk),
    .rst_n   (1'b1),
    .async_in(ack),
    .sync_out(ack_sync)
  );

  assign idle = !req && !ack_sync;

  // crossing registers
  always_ff @(posedge pclk) begin
    if (idle) begin
      write <= apb_pwrite;
      word <= apb_paddr[11:2];
      wdata <= apb_pwdata[29:0];
    end
  end

  // The port registers still show the access phase for two clocks after
  // PREADY, so finished blocks a second start until penable has dropped.
  assign access = psel_q && penable_q && !apb_pready && !finished;

  // handshake
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      req <= 1'b0;
      finished <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      finished <= (finished || apb_pready) && penable_q;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      if (req && core_reset) begin
        req <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (req && ack_sync) begin
        req <= 1'b0;
        apb_pready <= 1'b1;
        if (!write)
          apb_prdata <= rdata;
      end else if (idle && access) begin
        if (core_reset) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else begin
          req <= 1'b1;
        end
      end
    end
  end

endmodule
