// Request side of one overlay bank. A read always gets the bank in the cycle it
// arrives. A write that meets a read is parked in the waiting slot and goes out
// in the next cycle without a read, and a new write is only accepted once the
// slot is free or is being drained, so writes to the bank keep their order.
// The request registers drive the macro pins directly.
module osd_bank_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read_valid,
  input  logic [7:0]  read_row,

  input  logic        write_valid,
  input  logic [7:0]  write_row,
  input  logic [63:0] write_data,
  output logic        write_accept,

  output logic        bank_enable,
  output logic        bank_write,
  output logic [7:0]  bank_row,
  output logic [63:0] bank_data
);

  logic        slot_valid;
  logic [7:0]  slot_row;
  logic [63:0] slot_data;

  logic issue_write;
  logic park_write;

  // arbitration
  assign write_accept = write_valid & ~(read_valid & slot_valid);
  assign issue_write = ~read_valid & (slot_valid | write_valid);
  assign park_write = write_accept & (read_valid | slot_valid);

  // waiting slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (park_write) begin
      slot_valid <= 1'b1;
    end else if (issue_write) begin
      slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (park_write) begin
      slot_row <= write_row;
      slot_data <= write_data;
    end
  end

  // bank request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= 1'b0;
      bank_write <= 1'b0;
    end else begin
      bank_enable <= read_valid | issue_write;
      bank_write <= issue_write;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      bank_row <= read_row;
    end else if (slot_valid) begin
      bank_row <= slot_row;
    end else if (write_valid) begin
      bank_row <= write_row;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_write) begin
      bank_data <= slot_valid ? slot_data : write_data;
    end
  end

endmodule
