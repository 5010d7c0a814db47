module lpm_filter
  import lpm_pkg::*;
#(
  parameter int COPY = 0
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            read,
  input  logic [7:0]      read_row,
  input  logic [3:0]      read_bit,
  output logic [6:0]      candidates,
  input  logic            table_valid,
  input  table_request_t  table_request,
  output logic            table_done,
  output logic [127:0]    table_read_data,
  input  logic            clear_valid,
  input  logic [7:0]      clear_row
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // table access in a cycle with no read
  logic table_performed;
  logic table_pending;
  logic table_taken;

  assign table_pending = table_valid && !table_performed && table_request.table_id == TABLE_FILTER
      && (table_request.write || table_request.copy == 2'(COPY));
  assign table_taken = table_pending && !read && !clear_valid;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      table_performed <= 1'b0;
      table_done <= 1'b0;
    end else begin
      table_performed <= table_valid && (table_performed || table_taken);
      table_done <= table_taken;
    end
  end

  // memory, the clear ahead of reads and reads ahead of table accesses
  logic enable;
  logic write;
  logic [7:0] row;
  logic [127:0] write_data;
  logic [127:0] read_data;

  assign enable = clear_valid || read || table_taken;
  assign write = clear_valid || (table_taken && table_request.write);
  assign write_data = clear_valid ? '0 : table_request.data;

  always_comb begin
    if (clear_valid) begin
      row = clear_row;
    end else if (read) begin
      row = read_row;
    end else begin
      row = table_request.row;
    end
  end

  lpm_sram u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .row        (row),
    .write_data (write_data),
    .read_data  (read_data)
  );

  assign table_read_data = read_data;

  // candidate bins
  logic [3:0] bit_index;

  always_ff @(posedge clk) begin
    bit_index <= read_bit;
  end

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      candidates[b] = read_data[16 * b + int'(bit_index)];
    end
  end

endmodule
