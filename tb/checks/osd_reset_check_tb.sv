// Four-state reset check of gazipur_osd
module osd_reset_check_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Outputs are judged from 100 ns after both resets fall, which is 112 core
  // clocks and 10 pclk cycles, far more than the synchronizers and the
  // per-unit reset registers need.
  localparam real ACTED_NS = 100.0;
  localparam real CORE_RELEASE_NS = 200.0;
  localparam real APB_RELEASE_NS = 205.0;
  localparam int LINES = 2;
  localparam int LINE_BEATS = 16;
  localparam int READY_LIMIT = 400;
  localparam int DRAIN_LIMIT = 2000;
  localparam int APB_LIMIT = 100;
  localparam logic [11:0] BOX_CTRL_0 = 12'h104;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic         vin_valid = 1'b0;
  logic         vin_ready;
  logic [119:0] vin_data = '0;
  logic [15:0]  vin_tag = '0;
  logic         vin_sof = 1'b0;
  logic         vin_eol = 1'b0;
  logic         vout_valid;
  logic         vout_ready = 1'b1;
  logic [119:0] vout_data;
  logic         vout_sof;
  logic         vout_eol;
  logic         seg_tready;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  gazipur_osd dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .vin_valid  (vin_valid),
    .vin_ready  (vin_ready),
    .vin_data   (vin_data),
    .vin_tag    (vin_tag),
    .vin_sof    (vin_sof),
    .vin_eol    (vin_eol),
    .vout_valid (vout_valid),
    .vout_ready (vout_ready),
    .vout_data  (vout_data),
    .vout_sof   (vout_sof),
    .vout_eol   (vout_eol),
    .seg_tvalid (1'b0),
    .seg_tready (seg_tready),
    .seg_tdata  (64'd0),
    .seg_tuser  (1'b0),
    .seg_tlast  (1'b0),
    .seg_tdest  (5'd0),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // clocks
  always #0.444 clk = ~clk;
  always #5.0 pclk = ~pclk;

  // resets
  initial begin
    #(CORE_RELEASE_NS) rst_n = 1'b1;
  end

  initial begin
    #(APB_RELEASE_NS) presetn = 1'b1;
  end

  int errors = 0;
  bit judging = 0;
  bit [6:0] unknown_seen = '0;

  // The design's assertions see X until its resets have acted, so they are
  // off until then, like the output checks.
  initial begin
    $assertoff(0, dut);
    #(ACTED_NS) judging = 1;
    $asserton(0, dut);
  end

  function automatic void unknown(input int index, input string name, input logic value);
    if (judging && $isunknown(value) && !unknown_seen[index]) begin
      unknown_seen[index] = 1'b1;
      errors++;
      $display("reset_check: %0.3f ns: %s is %b", $realtime, name, value);
    end
  endfunction

  // control outputs, core clock
  always @(negedge clk) begin
    unknown(0, "vin_ready", vin_ready);
    unknown(1, "vout_valid", vout_valid);
    unknown(2, "vout_sof", vout_sof);
    unknown(3, "vout_eol", vout_eol);
    unknown(4, "seg_tready", seg_tready);
  end

  // control outputs, APB clock
  always @(negedge pclk) begin
    unknown(5, "apb_pready", apb_pready);
    unknown(6, "apb_pslverr", apb_pslverr);
  end

  // video beats sent, for comparison at the output
  typedef struct packed {
    logic [119:0] data;
    logic         sof;
    logic         eol;
  } beat_t;

  beat_t sent [$];
  int received = 0;

  always @(posedge clk) begin
    if (judging && vout_valid === 1'b1 && vout_ready) begin
      if (sent.size() == 0) begin
        errors++;
        $display("reset_check: %0.3f ns: vout beat with nothing sent", $realtime);
      end else begin
        beat_t expected;
        expected = sent.pop_front();
        if ({vout_data, vout_sof, vout_eol} !== expected) begin
          errors++;
          $display("reset_check: %0.3f ns: vout beat %0d is %h sof %b eol %b, expected %h sof %b eol %b",
                   $realtime, received, vout_data, vout_sof, vout_eol, expected.data, expected.sof,
                   expected.eol);
        end
      end
      received++;
    end
  end

  // APB access, signals driven on the falling edge of pclk
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < APB_LIMIT) begin
      @(negedge pclk);
      waited++;
    end
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      errors++;
      $display("reset_check: APB access to 0x%03h ended with pready %b pslverr %b", address, apb_pready,
               apb_pslverr);
    end
    read_data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(negedge pclk);
  endtask

  task automatic wait_ready(input string after);
    int waited;
    waited = 0;
    while (vin_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (vin_ready !== 1'b1) begin
      errors++;
      $display("reset_check: vin_ready not 1 within %0d clocks of %s", READY_LIMIT, after);
    end else begin
      $display("reset_check: vin_ready rose %0d clocks after %s", waited, after);
    end
  endtask

  // A line of window tag 0 and one of tag 1, so that a box left enabled with
  // either window would show.
  task automatic stream_frame();
    int beats;
    int waited;
    beats = LINES * LINE_BEATS;
    received = 0;
    for (int index = 0; index < beats; index++) begin
      beat_t beat;
      @(negedge clk);
      beat.data = {$urandom(), $urandom(), $urandom(), $urandom()};
      beat.sof = (index == 0);
      beat.eol = ((index % LINE_BEATS) == LINE_BEATS - 1);
      vin_valid = 1'b1;
      vin_data = beat.data;
      vin_tag = (index < LINE_BEATS) ? 16'h0000 : 16'h1111;
      vin_sof = beat.sof;
      vin_eol = beat.eol;
      sent.push_back(beat);
      @(posedge clk);
      while (vin_ready !== 1'b1) @(posedge clk);
    end
    @(negedge clk);
    vin_valid = 1'b0;

    waited = 0;
    while (received < beats && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (received != beats) begin
      errors++;
      $display("reset_check: %0d of %0d video beats came out", received, beats);
    end
    $display("reset_check: %0d beats in, %0d out", beats, received);
    sent.delete();
  endtask

  // stimulus
  initial begin
    logic [31:0] read_data;

    // from all-X, both resets together
    wait (rst_n && presetn);
    wait_ready("the release of both resets");
    if (vin_ready === 1'b1)
      stream_frame();

    // Box 0 is enabled and the core alone is reset, so that a clock gate left
    // shut through the reset would keep the box shown.
    apb_access(1'b1, BOX_CTRL_0, 32'h1, read_data);
    apb_access(1'b0, BOX_CTRL_0, 32'h0, read_data);
    if (read_data !== 32'h1) begin
      errors++;
      $display("reset_check: BOX_CTRL_0 reads %h after writing 1", read_data);
    end
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    wait_ready("a core reset alone");
    if (vin_ready === 1'b1)
      stream_frame();

    repeat (20) @(negedge pclk);
    $display("reset_check: %0d errors", errors);
    if (errors == 0)
      $display("RESET CHECK PASS");
    else
      $display("RESET CHECK FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $display("reset_check: watchdog expired");
    $display("RESET CHECK FAIL");
    $finish;
  end

endmodule
