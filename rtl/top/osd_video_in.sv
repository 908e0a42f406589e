// Two-entry input buffer of the compositor, so that vin_ready comes from a flop.
module osd_video_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         vin_valid,
  output logic         vin_ready,
  input  logic [119:0] vin_data,
  input  logic [15:0]  vin_tag,
  input  logic         vin_sof,
  input  logic         vin_eol,

  input  logic         pop,
  output logic         head_valid,
  output logic [119:0] head_data,
  output logic [15:0]  head_tag,
  output logic         head_sof,
  output logic         head_eol,
  output logic         busy
);

  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         write_ptr;
  logic         read_ptr;
  logic         accept;
  logic [1:0]   entry_enable;
  logic [1:0]   entry_clk;
  logic [137:0] entry [2];

  assign accept = vin_valid & vin_ready;
  assign count_next = count + {1'b0, accept} - {1'b0, pop};

  // occupancy and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      vin_ready <= 1'b0;
    end else begin
      count <= count_next;
      write_ptr <= write_ptr ^ accept;
      read_ptr <= read_ptr ^ pop;
      vin_ready <= (count_next != 2'd2);
    end
  end

  // entries, each behind its own gate
  for (genvar k = 0; k < 2; k++) begin : g_entry
    assign entry_enable[k] = (accept & (write_ptr == 1'(k))) | !rst_n;

    osd_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_enable[k]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[k])
    );

    logic [137:0] beat;

    always_ff @(posedge entry_clk[k]) begin
      beat <= {vin_eol, vin_sof, vin_tag, vin_data};
    end

    assign entry[k] = beat;
  end

  assign {head_eol, head_sof, head_tag, head_data} = entry[read_ptr];
  assign head_valid = (count != 2'd0);
  assign busy = head_valid | !vin_ready;

endmodule
