// Scan shift from all-X: every chain flushed with a pseudo-random stream
module osd_scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import osd_scan_shift_setup::*;

  localparam real HALF_PERIOD_NS = 5.0;
  localparam int SHOWN = 4;
  // A failing chain's output is matched over its last WINDOW bits against
  // every input, delay and polarity, to name what it follows instead.
  localparam int WINDOW = 64;

  logic              clk = 1'b0;
  logic              pclk = 1'b0;
  logic              rst_n = 1'b0;
  logic              presetn = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  osd_scan_shift_dut dut (
    .clk     (clk),
    .pclk    (pclk),
    .rst_n   (rst_n),
    .presetn (presetn),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // The tester drives both clocks in phase, so they change in one step.
  always #(HALF_PERIOD_NS) begin
    clk = ~clk;
    pclk = ~pclk;
  end

  bit [31:0] state [CHAINS];
  bit        sent [CHAINS][BITS];
  logic      received [CHAINS][BITS + 1];
  int        errors [CHAINS];
  int        known_from [CHAINS];

  // xorshift32, one generator a chain
  function automatic bit next_bit(input int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  function automatic bit follows(input int chain, input int source, input int delay, input bit invert);
    for (int step = BITS - WINDOW + 1; step <= BITS; step++) begin
      if (received[chain][step] !== (sent[source][step - delay] ^ invert))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic explain(input int chain);
    for (int delay = 1; delay <= BITS - WINDOW + 1; delay++) begin
      for (int source = 0; source < CHAINS; source++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (follows(chain, source, delay, invert[0])) begin
            string polarity;
            polarity = (invert != 0) ? ", inverted" : "";
            $display("scan_shift: chain %0d: scan_out follows scan_in[%0d] by %0d clocks%s", chain, source,
                     delay, polarity);
            return;
          end
        end
      end
    end
    $display("scan_shift: chain %0d: scan_out follows no scan input over its last %0d clocks", chain, WINDOW);
  endtask

  // stimulus and comparison
  // Step n is the falling edge after the nth rising edge. There scan_out must
  // show the bit that entered LENGTH rising edges before, and the next bit is
  // put on scan_in. The resets are held for the first half of the stream and
  // released for the second.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
      for (int step = 0; step < BITS; step++)
        sent[chain][step] = next_bit(chain);
      scan_in[chain] = sent[chain][0];
      errors[chain] = 0;
      known_from[chain] = -1;
    end

    for (int step = 1; step <= BITS; step++) begin
      @(negedge clk);
      if (step == RELEASE) begin
        rst_n = 1'b1;
        presetn = 1'b1;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][step] = scan_out[chain];
        if (known_from[chain] < 0 && !$isunknown(scan_out[chain]))
          known_from[chain] = step;
        if (step >= LENGTH[chain]) begin
          logic expected;
          expected = sent[chain][step - LENGTH[chain]] ^ INVERT[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < SHOWN)
              $display("scan_shift: chain %0d, clock %0d: scan_out %b, expected %b", chain, step,
                       scan_out[chain], expected);
            errors[chain]++;
          end
        end
        if (step < BITS)
          scan_in[chain] = sent[chain][step];
      end
    end

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("scan_shift: chain %0d: %0d bits checked, %0d errors, known from clock %0d", chain,
                 BITS - LENGTH[chain] + 1, errors[chain], known_from[chain]);
        if (errors[chain] != 0) begin
          failed++;
          explain(chain);
        end
      end
      if (failed == 0)
        $display("SCAN SHIFT PASS");
      else
        $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
