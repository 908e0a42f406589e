// Word store of the compositor. It holds two overlay words for each box, by
// column parity, so the next word of a run can arrive while the current one is read.
// Each beat in delay slot 7 takes the coverage of its four pixels from here.
module osd_overlay_words (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            consume,
  input  logic [4:0]      consume_box,
  input  logic            consume_parity,
  input  logic [63:0]     return_word,

  input  logic [3:0]      shown,
  input  logic [3:0][4:0] box,
  input  logic [3:0]      parity,
  input  logic [3:0][1:0] group,
  output logic [3:0][3:0] coverage
);

  logic [63:0] word [18][2];

  // one gate per word
  for (genvar b = 0; b < 18; b++) begin : g_box
    for (genvar p = 0; p < 2; p++) begin : g_parity
      logic word_clk;

      osd_clock_gate u_gate (
        .clk        (clk),
        .enable     ((consume & (consume_box == 5'(b)) & (consume_parity == 1'(p))) | !rst_n),
        .test_enable(scan_en),
        .gated_clk  (word_clk)
      );

      logic [63:0] value;

      always_ff @(posedge word_clk) begin
        value <= return_word;
      end

      assign word[b][p] = value;
    end
  end

  // pixel i of group g is nibble 4g + i
  always_comb begin
    logic [63:0] current;
    logic [3:0]  nibble;
    for (int i = 0; i < 4; i++) begin
      coverage[i] = 4'd0;
      for (int b = 0; b < 18; b++) begin
        current = parity[i] ? word[b][1] : word[b][0];
        case (group[i])
          2'd0: nibble = current[4 * i +: 4];
          2'd1: nibble = current[16 + 4 * i +: 4];
          2'd2: nibble = current[32 + 4 * i +: 4];
          default: nibble = current[48 + 4 * i +: 4];
        endcase
        coverage[i] = coverage[i] | ((shown[i] && box[i] == 5'(b)) ? nibble : 4'd0);
      end
    end
  end

endmodule
