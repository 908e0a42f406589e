// Overlay read latency of gazipur_osd, request register to read data register
module osd_read_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Box 0 at the origin, lines of 512 pixels. Word 32 * line + column lies in
  // slice column[2:0] and bank {line[0], column[4:3]}, so two lines reach every
  // slice and bank, and four lines reach each pair twice with two rows.
  localparam int LINES = 4;
  localparam int LINE_BEATS = 128;
  localparam int BEAT_GAP = 12;
  localparam int SLICES = 8;
  localparam int BANKS = 8;
  localparam int READY_LIMIT = 400;
  localparam int APB_LIMIT = 100;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic         vin_valid = 1'b0;
  logic         vin_ready;
  logic [119:0] vin_data = '0;
  logic         vin_sof = 1'b0;
  logic         vin_eol = 1'b0;
  logic         vout_valid;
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
    .vin_tag    (16'd0),
    .vin_sof    (vin_sof),
    .vin_eol    (vin_eol),
    .vout_valid (vout_valid),
    .vout_ready (1'b1),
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

  // Register contents inside the design, named per source by the check script
  logic [7:0]  request_valid;
  logic [2:0]  request_bank;
  logic [7:0]  request_row;
  logic        returned;
  logic [63:0] returned_word;

  osd_read_latency_probe u_probe (
    .request_valid(request_valid),
    .request_bank (request_bank),
    .request_row  (request_row),
    .returned     (returned),
    .returned_word(returned_word)
  );

  // clocks and resets
  always #0.444 clk = ~clk;
  always #5.0 pclk = ~pclk;

  // The design's assertions see X until its resets have acted.
  initial begin
    $assertoff(0, dut);
    #200 rst_n = 1'b1;
    $asserton(0, dut);
  end

  initial begin
    #205 presetn = 1'b1;
  end

  // Every bank word holds its own slice, bank and row.
  function automatic logic [63:0] word_of(input int slice, input int bank, input int row);
    logic [31:0] place;
    place = {8'(slice), 8'(bank), 8'(row), 8'h5a};
    return {place, ~place};
  endfunction

  // latency of each read, from the edge that loads the request register to
  // the edge that loads the read data register
  typedef struct {
    longint edge_number;
    int     slice;
    int     bank;
    int     row;
  } request_t;

  longint edges = 0;
  bit watching = 0;
  request_t outstanding [$];
  int errors = 0;
  int reads = 0;
  int most_in_flight = 0;
  int latency [SLICES][BANKS];
  int worst = 0;

  initial begin
    for (int slice = 0; slice < SLICES; slice++)
      for (int bank = 0; bank < BANKS; bank++)
        latency[slice][bank] = -1;
  end

  always @(posedge clk) edges++;

  always @(negedge clk) begin
    if (watching) begin
      if ($isunknown({request_valid, returned})) begin
        errors++;
        $display("read_latency: %0.3f ns: request %b, returned %b", $realtime, request_valid, returned);
      end else begin
        if (request_valid != 8'd0) begin
          request_t request;
          if (!$onehot(request_valid)) begin
            errors++;
            $display("read_latency: %0.3f ns: request to slices %b at once", $realtime, request_valid);
          end
          request.edge_number = edges;
          request.slice = $clog2(request_valid);
          request.bank = request_bank;
          request.row = request_row;
          outstanding.push_back(request);
          if (outstanding.size() > most_in_flight)
            most_in_flight = outstanding.size();
        end
        if (returned) begin
          if (outstanding.size() == 0) begin
            errors++;
            $display("read_latency: %0.3f ns: read data with no request", $realtime);
          end else begin
            request_t request;
            int cycles;
            request = outstanding.pop_front();
            cycles = int'(edges - request.edge_number);
            if (returned_word !== word_of(request.slice, request.bank, request.row)) begin
              errors++;
              $display("read_latency: %0.3f ns: slice %0d bank %0d row %0d returned %h", $realtime, request.slice,
                       request.bank, request.row, returned_word);
            end
            if (cycles > latency[request.slice][request.bank])
              latency[request.slice][request.bank] = cycles;
            if (cycles > worst)
              worst = cycles;
            reads++;
          end
        end
      end
    end
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] write_data);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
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
      $display("read_latency: APB write to 0x%03h ended with pready %b pslverr %b", address, apb_pready,
               apb_pslverr);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(negedge pclk);
  endtask

  // stimulus
  initial begin
    int waited;
    int covered;

    wait (rst_n && presetn);
    u_probe.preload();
    waited = 0;
    while (vin_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    watching = 1;

    // box 0 at (0, 0), window 0, enabled
    apb_write(12'h100, 32'h0);
    apb_write(12'h104, 32'h1);

    // Beats go in one at a time with gaps, so that reads meet no other traffic.
    for (int line = 0; line < LINES; line++) begin
      for (int beat = 0; beat < LINE_BEATS; beat++) begin
        @(negedge clk);
        vin_valid = 1'b1;
        vin_data = {$urandom(), $urandom(), $urandom(), $urandom()};
        vin_sof = (line == 0 && beat == 0);
        vin_eol = (beat == LINE_BEATS - 1);
        @(posedge clk);
        while (vin_ready !== 1'b1) @(posedge clk);
        @(negedge clk);
        vin_valid = 1'b0;
        repeat (BEAT_GAP) @(negedge clk);
      end
    end
    repeat (100) @(negedge clk);

    covered = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      $write("read_latency: slice %0d banks", slice);
      for (int bank = 0; bank < BANKS; bank++) begin
        $write(" %0d", latency[slice][bank]);
        if (latency[slice][bank] >= 0)
          covered++;
      end
      $write("\n");
    end
    if (outstanding.size() != 0) begin
      errors++;
      $display("read_latency: %0d reads never returned", outstanding.size());
    end
    $display("read_latency: %0d reads, at most %0d in flight", reads, most_in_flight);
    $display("read_latency_pairs %0d", covered);
    $display("read_latency_errors %0d", errors);
    $display("read_latency_cycles %0d", worst);
    $display("READ LATENCY DONE");
    $finish;
  end

  // watchdog
  initial begin
    #100000;
    $display("read_latency: watchdog expired");
    $finish;
  end

endmodule
