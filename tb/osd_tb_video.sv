// Video source and output back-pressure
module osd_tb_video
  import osd_tb_pkg::*;
(
  input  logic         clk,
  output logic         vin_valid,
  output logic [119:0] vin_data,
  output logic [15:0]  vin_tag,
  output logic         vin_sof,
  output logic         vin_eol,
  input  logic         vin_ready,
  output logic         vout_ready,
  input  box_view_t    programmed_views [BOXES]
);

  timeunit 1ns;
  timeprecision 1ps;

  int gap_percent = 0;
  int stall_percent = 0;
  bit noise_when_idle = 0;
  logic [31:0] seed;
  initial seed = random_seed(32'd5);

  // frame in progress
  bit running = 0;
  bit repeat_frames = 0;
  int width_beats = 0;
  int height = 0;
  int tag_mode = TAG_SELECT;
  int tag_range = 16;
  box_views_t tag_views;
  int column = 0;
  int line = 0;
  int frame_number = 0;

  bit presenting = 0;
  bit took = 0;

  logic [31:0] random_state;
  initial random_state = random_seed(32'd2);

  function automatic logic [31:0] draw();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  initial begin
    foreach (tag_views[box]) tag_views[box] = '0;
    vin_valid = 1'b0;
    vin_data = '0;
    vin_tag = '0;
    vin_sof = 1'b0;
    vin_eol = 1'b0;
    vout_ready = 1'b1;
  end

  function automatic logic [3:0] tag_at(input int x, input int y);
    logic [31:0] hash;
    hash = mix(x, y, seed ^ 32'(frame_number));
    case (tag_mode)
      TAG_SELECT, TAG_MIXED: begin
        if (tag_mode == TAG_SELECT || hash[31:30] != 2'b00)
          for (int box = 0; box < BOXES; box++)
            if (box_covers(tag_views[box], x, y))
              return tag_views[box].window;
        return 4'(hash[15:0] % tag_range);
      end
      TAG_STRIPES:
        return 4'(((x + y) / 3) % tag_range);
      default:
        return 4'(hash[15:0] % tag_range);
    endcase
  endfunction

  function automatic logic [29:0] colour_at(input int x, input int y);
    logic [31:0] hash;
    hash = mix(32'(x), 32'(y), ~seed + 32'(frame_number));
    return hash[29:0];
  endfunction

  // tags follow the box registers as programmed when the frame starts
  task automatic start_frame(input int width, input int lines, input int mode, input int range);
    while (running)
      @(negedge clk);
    width_beats = width / 4;
    height = lines;
    tag_mode = mode;
    tag_range = range;
    column = 0;
    line = 0;
    frame_number++;
    running = 1;
  endtask

  task automatic wait_frames();
    while (running)
      @(negedge clk);
  endtask

  // Abandons the frame. Only used while rst_n is low.
  function automatic void abort();
    running = 0;
    repeat_frames = 0;
    presenting = 0;
    took = 0;
  endfunction

  always @(posedge clk) begin
    if (vin_valid === 1'b1 && vin_ready === 1'b1 && presenting)
      took = 1;
  end

  always @(negedge clk) begin
    logic [31:0] noise;
    if (took) begin
      took = 0;
      presenting = 0;
      column++;
      if (column == width_beats) begin
        column = 0;
        line++;
        if (line == height) begin
          line = 0;
          if (repeat_frames)
            frame_number++;
          else
            running = 0;
        end
      end
    end

    if (running && column == 0 && line == 0 && !presenting)
      foreach (tag_views[box])
        tag_views[box] = programmed_views[box];
    if (!presenting && running && int'(draw() % 100) >= gap_percent) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        vin_data[30 * pixel +: 30] <= colour_at(4 * column + pixel, line);
        vin_tag[4 * pixel +: 4] <= tag_at(4 * column + pixel, line);
      end
      vin_sof <= (column == 0 && line == 0);
      vin_eol <= (column == width_beats - 1);
      presenting = 1;
    end else if (!presenting && noise_when_idle) begin
      vin_data <= 120'({draw(), draw(), draw(), draw()});
      noise = draw();
      vin_tag <= noise[15:0];
      vin_sof <= noise[16];
      vin_eol <= noise[17];
    end
    vin_valid <= presenting;

    vout_ready <= (int'(draw() % 100) >= stall_percent);
  end

endmodule
