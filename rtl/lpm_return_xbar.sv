module lpm_return_xbar
  import lpm_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic [3:0][3:0]     slice_result_valid,
  input  result_t [3:0][3:0]  slice_result,
  output logic [3:0][3:0]     port_result_valid,
  output result_t [3:0][3:0]  port_result
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // lane registers
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      always_ff @(posedge clk) begin
        if (reset_q) begin
          port_result_valid[p][s] <= 1'b0;
        end else begin
          port_result_valid[p][s] <= slice_result_valid[s][p];
        end
      end

      always_ff @(posedge clk) begin
        port_result[p][s] <= slice_result[s][p];
      end
    end
  end

endmodule
