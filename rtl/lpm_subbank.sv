module lpm_subbank
  import lpm_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic [3:0]        request,
  input  logic [3:0][7:0]   request_row,
  input  logic [3:0][3:0]   row_match,
  output logic [3:0]        grant,
  input  logic              access_valid,
  input  logic              access_force,
  input  logic              access_write,
  input  logic [7:0]        access_row,
  output logic              access_taken,
  input  logic              clear_valid,
  input  logic [7:0]        clear_row,
  input  logic [127:0]      write_data,
  output logic [127:0]      read_data
);

  logic [1:0] pointer;
  logic [7:0] request_twice;
  logic [3:0] request_rotated;
  logic [1:0] winner_offset;
  logic [1:0] winner;
  logic blocked;
  logic enable;
  logic write;
  logic [7:0] row;

  // round-robin winner, starting at the pointer
  assign request_twice = {request, request};
  assign request_rotated = request_twice[{1'b0, pointer} +: 4];

  always_comb begin
    winner_offset = 2'd0;
    for (int i = PORTS - 1; i >= 0; i--) begin
      if (request_rotated[i]) begin
        winner_offset = i[1:0];
      end
    end
  end

  assign winner = pointer + winner_offset;

  // the clear and a forced table access take the memory
  assign blocked = clear_valid || (access_valid && access_force);

  // every head that names the winner's row shares the read
  for (genvar p = 0; p < PORTS; p++) begin : g_grant
    assign grant[p] = request[p] && row_match[p][winner] && !blocked;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
    end else if (grant != '0) begin
      pointer <= winner + 1'b1;
    end
  end

  // table access in a cycle with no grant, or forced
  assign access_taken = access_valid && !clear_valid && (access_force || request == '0);

  // memory
  assign enable = clear_valid || access_taken || request != '0;
  assign write = clear_valid || (access_taken && access_write);

  always_comb begin
    if (clear_valid) begin
      row = clear_row;
    end else if (access_taken) begin
      row = access_row;
    end else begin
      row = request_row[winner];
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

endmodule
