module lpm_ternary
  import lpm_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic [3:0]                  lookup_valid,
  input  logic [3:0][LOOKUP_BITS-1:0] lookup_number,
  input  logic [3:0][15:0]            lookup_key,
  output logic [3:0]                  result_valid,
  output logic [3:0][LOOKUP_BITS-1:0] result_lookup,
  output logic [3:0]                  result_hit,
  output logic [3:0][4:0]             result_length,
  output logic [3:0][15:0]            result_next_hop,
  input  logic                        table_valid,
  input  table_request_t              table_request,
  output logic                        table_done,
  output logic [127:0]                table_read_data,
  input  logic                        clear_valid
);

  localparam int ENTRIES = 16;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // table access
  logic table_mine;
  logic table_performed;
  logic table_take;
  logic table_write;
  logic [3:0] table_entry;

  assign table_mine = table_valid && table_request.table_id == TABLE_TERNARY;
  assign table_take = table_mine && !table_performed;
  assign table_write = table_take && table_request.write;
  assign table_entry = table_request.row[3:0];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      table_performed <= 1'b0;
      table_done <= 1'b0;
    end else begin
      table_performed <= table_mine;
      table_done <= table_take;
    end
  end

  // entries
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0][15:0] entry_value;
  logic [ENTRIES-1:0][4:0] entry_length;
  logic [ENTRIES-1:0][15:0] entry_next_hop;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (reset_q || clear_valid) begin
        entry_valid[i] <= 1'b0;
      end else if (table_write && table_entry == 4'(i)) begin
        entry_valid[i] <= table_request.data[24];
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;
    logic [15:0] next_hop;
    logic [4:0] length;
    logic [15:0] value;

    lpm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (table_write && table_entry == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      next_hop <= table_request.data[15:0];
      length <= table_request.data[20:16];
      value <= table_request.data[47:32];
    end

    assign entry_next_hop[i] = next_hop;
    assign entry_length[i] = length;
    assign entry_value[i] = value;
  end

  // read word, in the staging layout
  always_comb begin
    table_read_data = '0;
    table_read_data[15:0] = entry_next_hop[table_entry];
    table_read_data[20:16] = entry_length[table_entry];
    table_read_data[24] = entry_valid[table_entry];
    table_read_data[47:32] = entry_value[table_entry];
  end

  // prefix masks, and entry order with longer first and then lower index
  logic [ENTRIES-1:0][15:0] mask;
  logic [ENTRIES-1:0][ENTRIES-1:0] beaten_by;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_order
    assign mask[i] = ~(16'hFFFF >> entry_length[i]);

    for (genvar j = 0; j < ENTRIES; j++) begin : g_other
      if (j < i) begin : g_lower
        assign beaten_by[i][j] = entry_length[j] >= entry_length[i];
      end else if (j > i) begin : g_higher
        assign beaten_by[i][j] = !(entry_length[i] >= entry_length[j]);
      end else begin : g_self
        assign beaten_by[i][j] = 1'b0;
      end
    end
  end

  // compare ports
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic input_valid;
    logic output_valid;
    logic input_clk;
    logic [LOOKUP_BITS-1:0] input_lookup;
    logic [15:0] input_key;
    logic [ENTRIES-1:0] match;
    logic [ENTRIES-1:0] winner;
    logic [4:0] length;
    logic [15:0] next_hop;
    logic output_clk;
    logic [LOOKUP_BITS-1:0] output_lookup;
    logic output_hit;
    logic [4:0] output_length;
    logic [15:0] output_next_hop;

    always_ff @(posedge clk) begin
      if (reset_q) begin
        input_valid <= 1'b0;
        output_valid <= 1'b0;
      end else begin
        input_valid <= lookup_valid[p];
        output_valid <= input_valid;
      end
    end

    assign result_valid[p] = output_valid;

    lpm_clock_gate u_input_gate (
      .clk         (clk),
      .enable      (lookup_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      input_lookup <= lookup_number[p];
      input_key <= lookup_key[p];
    end

    always_comb begin
      length = '0;
      next_hop = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        match[i] = entry_valid[i] && ((entry_value[i] ^ input_key) & mask[i]) == '0;
      end
      for (int i = 0; i < ENTRIES; i++) begin
        winner[i] = match[i] && (match & beaten_by[i]) == '0;
        length = length | (winner[i] ? entry_length[i] : '0);
        next_hop = next_hop | (winner[i] ? entry_next_hop[i] : '0);
      end
    end

    lpm_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (input_valid),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      output_lookup <= input_lookup;
      output_hit <= match != '0;
      output_length <= length;
      output_next_hop <= next_hop;
    end

    assign result_lookup[p] = output_lookup;
    assign result_hit[p] = output_hit;
    assign result_length[p] = output_length;
    assign result_next_hop[p] = output_next_hop;
  end

endmodule
