// Segment stream driver
module osd_tb_seg
  import osd_tb_pkg::*;
(
  input  logic        clk,
  output logic        seg_tvalid,
  output logic [63:0] seg_tdata,
  output logic        seg_tuser,
  output logic        seg_tlast,
  output logic [4:0]  seg_tdest,
  input  logic        seg_tready
);

  timeunit 1ns;
  timeprecision 1ps;

  // Beats as in the case files: [70] tuser, [69] tlast, [68:64] tdest, [63:0] tdata.
  logic [71:0] pending [$];
  real pending_release_ns [$];

  int gap_percent = 0;
  bit noise_when_idle = 0;

  // beats pushed and taken, and when each was taken, by sequence number
  int pushed = 0;
  int accepted = 0;
  real accept_ns [int];

  // clocks in which a beat waited for seg_tready
  int stalled_clocks = 0;

  int next_sequence = 0;
  int current_sequence = 0;
  bit presenting = 0;
  bit took = 0;
  real took_ns = 0.0;

  logic [31:0] random_state;
  initial random_state = random_seed(32'd1);

  function automatic logic [31:0] draw();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  initial begin
    seg_tvalid = 1'b0;
    seg_tdata = '0;
    seg_tuser = 1'b0;
    seg_tlast = 1'b0;
    seg_tdest = '0;
  end

  // Returns the beat's sequence number. The beat is not offered before
  // release_ns.
  function automatic int push(input logic [71:0] beat, input real release_ns = 0.0);
    pending.push_back(beat);
    pending_release_ns.push_back(release_ns);
    pushed++;
    return pushed - 1;
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && !presenting;
  endfunction

  // Drops what has not been sent. Only used while rst_n is low, where the
  // stream may be cut without a transfer.
  function automatic void flush();
    next_sequence += pending.size();
    pending.delete();
    pending_release_ns.delete();
    presenting = 0;
    took = 0;
  endfunction

  always @(posedge clk) begin
    if (seg_tvalid === 1'b1 && seg_tready === 1'b1 && presenting) begin
      took = 1;
      took_ns = $realtime;
    end
    if (seg_tvalid === 1'b1 && seg_tready !== 1'b1)
      stalled_clocks++;
  end

  always @(negedge clk) begin
    logic [71:0] beat;
    logic [31:0] noise;
    if (took) begin
      accept_ns[current_sequence] = took_ns;
      accepted++;
      presenting = 0;
      took = 0;
    end
    if (!presenting && pending.size() > 0 && pending_release_ns[0] <= $realtime &&
        int'(draw() % 100) >= gap_percent) begin
      beat = pending.pop_front();
      void'(pending_release_ns.pop_front());
      current_sequence = next_sequence;
      next_sequence++;
      seg_tdata <= beat[63:0];
      seg_tuser <= beat[70];
      seg_tlast <= beat[69];
      seg_tdest <= beat[68:64];
      presenting = 1;
    end else if (!presenting && noise_when_idle) begin
      seg_tdata <= {draw(), draw()};
      noise = draw();
      seg_tuser <= noise[0];
      seg_tlast <= noise[1];
      seg_tdest <= noise[8:4];
    end
    seg_tvalid <= presenting;
  end

endmodule
