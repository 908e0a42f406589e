// Output register of the compositor with one spare entry. The spare takes the
// beat that arrives while vout is held, so the pipeline stops on a flop (flow).
// The spare is never pushed while full, because flow is low then.
module osd_video_out (
  input  logic         clk,
  input  logic         rst_n,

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
  logic [121:0] next_if_taken;
  logic [121:0] next_if_held;

  // vout_ready only selects between two prepared values, to keep it short
  assign incoming = {push_eol, push_sof, push_data};
  assign next_if_taken = spare_valid ? spare : incoming;
  assign next_if_held = vout_valid ? {vout_eol, vout_sof, vout_data} : incoming;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vout_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      vout_valid <= vout_valid ? (!vout_ready | spare_valid | push) : push;
      spare_valid <= spare_valid ? !vout_ready : (push & vout_valid & !vout_ready);
    end
  end

  always_ff @(posedge clk) begin
    {vout_eol, vout_sof, vout_data} <= vout_ready ? next_if_taken : next_if_held;
    if (!spare_valid) begin
      spare <= incoming;
    end
  end

  assign flow = !spare_valid;
  assign busy = vout_valid | spare_valid;

endmodule
