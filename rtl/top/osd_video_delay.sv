// Video delay of the compositor, matched to the read latency. Slot 0 is the
// request register. It takes the beat leaving B, or a bubble, together with
// the read issued in that clock. A slot's read data is back when the slot
// reaches 6, is written to the word store as it moves on, and the beat reads
// its coverage in slot 7. The line moves only with flow, on its own clock.
module osd_video_delay (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             q_advance,
  input  logic             issue,
  input  logic [4:0]       issue_box,
  input  logic             issue_parity,
  input  logic [119:0]     b_video,
  input  logic             b_sof,
  input  logic             b_eol,
  input  logic [3:0]       b_shown,
  input  logic [3:0][4:0]  b_box,
  input  logic [3:0]       b_parity,
  input  logic [3:0][1:0]  b_group,

  output logic             slot6_read,
  output logic [4:0]       slot6_box,
  output logic             slot6_parity,

  output logic             slot7_valid,
  output logic [119:0]     slot7_video,
  output logic             slot7_sof,
  output logic             slot7_eol,
  output logic [3:0]       slot7_shown,
  output logic [3:0][4:0]  slot7_box,
  output logic [3:0]       slot7_parity,
  output logic [3:0][1:0]  slot7_group,

  output logic             beats_in_flight,
  output logic             reads_in_flight
);

  localparam int BEAT_BITS = 158;

  logic [7:0]           beat_valid;
  logic [BEAT_BITS-1:0] beat [8];
  logic [6:0]           read_valid;
  logic [5:0]           read_tag [7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 8'd0;
      read_valid <= 7'd0;
    end else begin
      beat_valid <= {beat_valid[6:0], q_advance};
      read_valid <= {read_valid[5:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    beat[0] <= {b_group, b_parity, b_box, b_shown, b_eol, b_sof, b_video};
    read_tag[0] <= {issue_box, issue_parity};
    for (int k = 1; k < 8; k++) begin
      beat[k] <= beat[k - 1];
    end
    for (int k = 1; k < 7; k++) begin
      read_tag[k] <= read_tag[k - 1];
    end
  end

  assign slot6_read = read_valid[6];
  assign {slot6_box, slot6_parity} = read_tag[6];

  assign slot7_valid = beat_valid[7];
  assign {slot7_group, slot7_parity, slot7_box, slot7_shown, slot7_eol, slot7_sof, slot7_video} = beat[7];

  assign beats_in_flight = |beat_valid;
  assign reads_in_flight = |read_valid;

endmodule
