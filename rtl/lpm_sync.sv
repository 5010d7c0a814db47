module lpm_sync #(
  parameter bit RESET = 1'b0
) (
  input  logic clk,
  input  logic clear_n,
  input  logic data,
  output logic synced
);

  logic stage_first;
  logic stage_last;

  if (RESET) begin : g_reset
    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        stage_first <= 1'b0;
        stage_last <= 1'b0;
      end else begin
        stage_first <= data;
        stage_last <= stage_first;
      end
    end
  end else begin : g_data
    always_ff @(posedge clk) begin
      stage_first <= data;
      stage_last <= stage_first;
    end
  end

  assign synced = stage_last;

endmodule
