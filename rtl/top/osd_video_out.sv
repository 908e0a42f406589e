// Output register of the compositor with one spare entry. The spare takes the
// beat that arrives while vout is held, so the pipeline stops on a flop (flow).
// The spare is never pushed while full, because flow is low then.
module osd_video_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [119:0] push_data,
  input  logic         push_sof,
  input  logic         push_eol,
  output logic         flow,

  output logic         vout_valid,
  input  logic         vout_ready,
  output logic [119:0] vout_data,
  output logic         vout_sof,
  output logic         vout_eol,
  output logic         busy
);

  logic         spare_valid;
  logic [121:0] spare;
  logic [121:0] incoming;

  assign incoming = {push_eol, push_sof, push_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vout_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      vout_valid <= vout_valid ? (!vout_ready | spare_valid | push) : push;
      spare_valid <= spare_valid ? !vout_ready : (push & vout_valid & !vout_ready);
    end
  end

  // The output register loads when its beat is taken or it is empty. The load
  // is a clock gate, so the late vout_ready from the north edge drives one gate
  // enable instead of the select of 122 multiplexers.
  logic load_clk;

  osd_clock_gate u_load_gate (
    .clk        (clk),
    .enable     (vout_ready || !vout_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (load_clk)
  );

  always_ff @(posedge load_clk) begin
    {vout_eol, vout_sof, vout_data} <= spare_valid ? spare : incoming;
  end

  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare <= incoming;
    end
  end

  assign flow = !spare_valid;
  assign busy = vout_valid | spare_valid;

endmodule
