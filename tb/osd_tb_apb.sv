// APB3 master
module osd_tb_apb
  import osd_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TIMEOUT_CYCLES = 200;

  // idle pclk cycles drawn before each access
  int gap_max = 0;

  int accesses = 0;
  int errors = 0;

  logic [31:0] random_state;
  initial random_state = random_seed(32'd3);

  function automatic logic [31:0] draw();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // one request at a time from the testbench
  bit request = 0;
  bit complete = 0;
  logic request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [31:0] response_data = '0;
  logic response_error = 1'b0;
  logic response_aborted = 1'b0;

  // The body of an access sits in one process below, so that the callers
  // stay small where they are inlined.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data, output logic slave_error, output logic aborted);
    request_write = write;
    request_address = address;
    request_data = write_data;
    request = 1;
    wait (complete);
    read_data = response_data;
    slave_error = response_error;
    aborted = response_aborted;
    complete = 0;
  endtask

  // Signals change on the falling edge of pclk, and PREADY is looked at there
  // too, so the access completes on the following rising edge.
  initial forever begin
    int waited;
    int gap;
    wait (request);
    request = 0;
    response_data = '0;
    response_error = 1'b0;
    response_aborted = 1'b0;
    gap = (gap_max > 0) ? int'(draw() % (gap_max + 1)) : 0;
    repeat (gap) @(negedge pclk);
    @(negedge pclk);
    if (!presetn) begin
      response_aborted = 1'b1;
    end else begin

      // setup phase
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= request_write;
      apb_paddr <= request_address;
      apb_pwdata <= request_write ? request_data : draw();
      @(negedge pclk);

      // access phase
      apb_penable <= 1'b1;
      waited = 0;
      while (1) begin
        if (!presetn) begin
          response_aborted = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) begin
          response_data = apb_prdata;
          response_error = apb_pslverr;
          break;
        end
        if (waited == TIMEOUT_CYCLES) begin
          errors++;
          $display("ERROR: %0.1f ns: APB %s at 0x%03h has no PREADY after %0d pclk cycles", $realtime,
                   choose(request_write, "write", "read"), request_address, waited);
          response_aborted = 1'b1;
          break;
        end
        @(negedge pclk);
        waited++;
      end

      // leave the bus idle after the completing edge
      if (!response_aborted)
        @(negedge pclk);
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      accesses++;
    end
    complete = 1;
    wait (!complete);
  end

  // The master is reset with the bridge and drops a pending access at once.
  always @(negedge presetn) begin
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  end

endmodule
