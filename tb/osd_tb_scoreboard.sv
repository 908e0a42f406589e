// Compositor scoreboard and port checks around resets
module osd_tb_scoreboard
  import osd_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         vin_valid,
  input logic         vin_ready,
  input logic [119:0] vin_data,
  input logic [15:0]  vin_tag,
  input logic         vin_sof,
  input logic         vin_eol,
  input logic         vout_valid,
  input logic         vout_ready,
  input logic [119:0] vout_data,
  input logic         vout_sof,
  input logic         vout_eol,
  input logic         seg_tready,
  input logic         pclk,
  input logic         presetn,
  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pwrite,
  input logic [11:0]  apb_paddr,
  input logic [31:0]  apb_pwdata,
  input logic [31:0]  apb_prdata,
  input logic         apb_pready,
  input logic         apb_pslverr,
  output box_view_t   programmed_views [BOXES]
);

  timeunit 1ns;
  timeprecision 1ps;

  // Ports must be quiet from this many clocks after rst_n falls until this
  // many clocks after it rises (the internal reset is stretched to 40).
  localparam int RESET_ENTRY_CLOCKS = 10;
  localparam int RESET_EXIT_CLOCKS = 40;
  localparam int REPORT_LIMIT = 12;

  typedef struct packed {
    logic [119:0] data;
    logic         sof;
    logic         eol;
    logic [15:0]  x;
    logic [15:0]  y;
    logic [15:0]  frame;
    logic [3:0][7:0] box;
    logic [3:0][3:0] coverage;
  } expected_t;

  // box registers as last written, and the set the current frame uses
  logic [31:0] programmed [BOXES][4];
  box_views_t active;
  logic [63:0] overlay [BOXES][32 * LINE_WORDS];
  bit known [BOXES];

  expected_t expected [$];

  bit framed = 0;
  int in_x = 0;
  int in_y = 0;
  int frame_count = 0;

  int errors = 0;
  int beats_in = 0;
  int beats_out = 0;
  int box_pixels = 0;
  int glyph_pixels = 0;
  int shown [BOXES];

  // clocks since the last edges of rst_n
  int since_fall = 0;
  int since_rise = 0;
  bit quiet = 0;
  bit started = 0;

  always @(negedge rst_n) begin
    since_fall = 0;
    clear_registers();
  end

  always @(posedge rst_n)
    since_rise = 0;

  initial begin
    foreach (known[box]) known[box] = 0;
    foreach (shown[box]) shown[box] = 0;
    foreach (programmed[box, index]) programmed[box][index] = '0;
    foreach (active[box]) active[box] = '0;
    foreach (programmed_views[box]) programmed_views[box] = '0;
  end

  function automatic box_view_t view_of(input int box);
    return box_view(box, programmed[box][POS], programmed[box][CTRL], programmed[box][GLYPH], programmed[box][PANEL]);
  endfunction

  function automatic void clear_registers();
    foreach (programmed[box, index]) programmed[box][index] = '0;
    foreach (programmed_views[box]) programmed_views[box] = view_of(box);
  endfunction

  function automatic void complain(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR: %0.1f ns: %s", $realtime, message);
    else if (errors == REPORT_LIMIT + 1)
      $display("ERROR: further scoreboard errors not shown");
  endfunction

  // box contents
  function automatic void load_word(input int box, input int index, input logic [63:0] word);
    overlay[box][index] = word;
  endfunction

  function automatic logic [3:0] coverage_at(input int box, input int x, input int y);
    logic [63:0] word;
    word = overlay[box][LINE_WORDS * y + x / 16];
    return word[4 * (x % 16) +: 4];
  endfunction

  function automatic void set_known(input int box, input bit value);
    known[box] = value;
  endfunction

  // a completed APB write
  function automatic void note_write(input logic [11:0] address, input logic [31:0] data);
    int box;
    int index;
    if (int'(address) < int'(REG_BOX) || int'(address) >= int'(REG_BOX) + 16 * BOXES)
      return;
    box = (int'(address) - int'(REG_BOX)) / 16;
    index = (int'(address) % 16) / 4;
    programmed[box][index] = data & box_reg_mask(index);
    programmed_views[box] = view_of(box);
  endfunction

  // the register shadow follows every write that completes without PSLVERR
  always @(posedge pclk)
    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && apb_pwrite === 1'b1 &&
        apb_pslverr === 1'b0)
      note_write(apb_paddr, apb_pwdata);

  // APB port rules and access lengths. An access whose setup phase is in the
  // first cycle after presetn rises takes one cycle more, because the bridge
  // first samples the port on the third pclk edge after the release.
  int pclk_edges = 0;
  int release_edge = -1;
  bit release_pending = 0;
  int setup_edge = 0;
  bit setup_valid = 0;

  always @(posedge presetn)
    release_pending = 1;

  always @(posedge pclk) begin
    int length;
    int shortest;
    pclk_edges++;
    if (presetn !== 1'b1) begin
      setup_valid = 0;
    end else begin
      if (release_pending) begin
        release_edge = pclk_edges;
        release_pending = 0;
      end
      if (apb_pready !== 1'b0 && (apb_psel !== 1'b1 || apb_penable !== 1'b1))
        complain($sformatf("PREADY is %b outside an access phase", apb_pready));
      if (apb_pslverr !== 1'b0 && apb_pready !== 1'b1)
        complain($sformatf("PSLVERR is %b without PREADY", apb_pslverr));
      if (apb_prdata !== '0 && !(apb_pready === 1'b1 && apb_pslverr === 1'b0 && apb_pwrite === 1'b0))
        complain($sformatf("PRDATA is %08h outside the last cycle of a read", apb_prdata));
      if (apb_psel === 1'b1 && apb_penable === 1'b0) begin
        setup_edge = pclk_edges;
        setup_valid = 1;
      end else if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && setup_valid) begin
        setup_valid = 0;
        length = pclk_edges - setup_edge + 1;
        shortest = (setup_edge == release_edge) ? 8 : 7;
        if (length > 10)
          complain($sformatf("APB access took %0d pclk cycles, PREADY more than 8 after the access phase began",
                             length));
        else if (apb_pslverr === 1'b0 && (length < shortest || length > shortest + 1))
          complain($sformatf("APB access took %0d pclk cycles (setup %0d cycles after presetn rose), expected %0d",
                             length, setup_edge - release_edge + 1, shortest));
      end
    end
  end

  // A box register write that is still on the bus when a frame starts makes
  // the frame's box set uncertain, unless the box stays disabled either way.
  function automatic bit write_in_flight_matters();
    int box;
    int index;
    if (apb_psel !== 1'b1 || apb_pwrite !== 1'b1)
      return 0;
    if (int'(apb_paddr) < int'(REG_BOX) || int'(apb_paddr) >= int'(REG_BOX) + 16 * BOXES)
      return 0;
    box = (int'(apb_paddr) - int'(REG_BOX)) / 16;
    index = (int'(apb_paddr) % 16) / 4;
    return programmed[box][CTRL][0] || (index == CTRL && apb_pwdata[0]);
  endfunction

  function automatic void clear_shown();
    foreach (shown[box]) shown[box] = 0;
  endfunction

  // input beat: the expected output from the active box set
  function automatic void take_input();
    expected_t entry;
    int box;
    logic [3:0] coverage;
    logic [29:0] video;
    if (vin_sof) begin
      if (write_in_flight_matters())
        complain($sformatf("testbench race: APB write to 0x%03h in flight when vin_sof was accepted", apb_paddr));
      foreach (active[b])
        active[b] = view_of(b);
      framed = 1;
      in_x = 0;
      in_y = 0;
      frame_count++;
    end
    if (!framed)
      complain("testbench: video beat without a frame start");
    entry.sof = vin_sof;
    entry.eol = vin_eol;
    entry.x = 16'(in_x);
    entry.y = 16'(in_y);
    entry.frame = 16'(frame_count);
    for (int pixel = 0; pixel < 4; pixel++) begin
      video = vin_data[30 * pixel +: 30];
      box = select_box(active, in_x + pixel, in_y, vin_tag[4 * pixel +: 4]);
      coverage = 4'd0;
      if (box >= 0) begin
        if (!known[box])
          complain($sformatf("testbench: box %0d is shown before a label completed in it", box));
        else
          coverage = coverage_at(box, in_x + pixel - int'(active[box].left), in_y - int'(active[box].top));
        box_pixels++;
        shown[box]++;
        if (coverage != 0)
          glyph_pixels++;
      end
      entry.box[pixel] = (box < 0) ? 8'hFF : 8'(box);
      entry.coverage[pixel] = coverage;
      entry.data[30 * pixel +: 30] = compose_pixel(active[(box < 0) ? 0 : box], box >= 0, video, coverage);
    end
    expected.push_back(entry);
    beats_in++;
    in_x += 4;
    if (vin_eol) begin
      in_x = 0;
      in_y++;
    end
  endfunction

  // output beat against the oldest expected beat
  function automatic void take_output();
    expected_t entry;
    if (expected.size() == 0) begin
      complain("vout beat with no video beat waiting for it");
      return;
    end
    entry = expected.pop_front();
    beats_out++;
    if (vout_sof !== entry.sof || vout_eol !== entry.eol)
      complain($sformatf("frame %0d x %0d y %0d: vout_sof/vout_eol %b%b, expected %b%b", entry.frame, entry.x,
                         entry.y, vout_sof, vout_eol, entry.sof, entry.eol));
    for (int pixel = 0; pixel < 4; pixel++)
      if (vout_data[30 * pixel +: 30] !== entry.data[30 * pixel +: 30])
        complain($sformatf("frame %0d pixel (%0d, %0d): expected %08h got %08h (box %0d, coverage %0d)",
                           entry.frame, entry.x + pixel, entry.y, entry.data[30 * pixel +: 30],
                           vout_data[30 * pixel +: 30], $signed(entry.box[pixel]), entry.coverage[pixel]));
  endfunction

  always @(posedge clk) begin
    if (since_fall < 1000000)
      since_fall++;
    if (since_rise < 1000000)
      since_rise++;

    // The ports go quiet once the reset has reached them. What is still in
    // the pipeline then is lost, so the expected beats are dropped.
    if (since_fall == RESET_ENTRY_CLOCKS) begin
      expected.delete();
      framed = 0;
    end
    quiet = since_fall >= RESET_ENTRY_CLOCKS && (rst_n !== 1'b1 || since_rise < RESET_EXIT_CLOCKS);
    if (quiet) begin
      if (vin_ready !== 1'b0)
        complain("vin_ready is not 0 while the core is in reset");
      if (vout_valid !== 1'b0)
        complain("vout_valid is not 0 while the core is in reset");
      if (seg_tready !== 1'b0)
        complain("seg_tready is not 0 while the core is in reset");
    end else if (started) begin
      // Beats may still move in the first clocks of a reset, before it arrives.
      if (vout_valid !== 1'b0 && vout_valid !== 1'b1)
        complain("vout_valid is unknown");
      if (vin_valid === 1'b1 && vin_ready === 1'b1)
        take_input();
      if (vout_valid === 1'b1 && vout_ready === 1'b1)
        take_output();
    end

    // nothing is judged before the first reset has acted
    if (!quiet && since_fall >= RESET_ENTRY_CLOCKS)
      started = 1;
  end

endmodule
