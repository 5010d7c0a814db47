module lpm_port
  import lpm_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [127:0]           req_key,
  input  logic [7:0]             req_tag,
  input  logic                   tables_ready,
  input  logic                   enable,
  input  logic [13:0]            owner_map,
  input  logic [LOOKUP_BITS-1:0] next_lookup,
  input  logic                   merge_space,
  output logic                   accept_valid,
  output logic [7:0]             accept_tag,
  output logic                   info_valid,
  output logic [LOOKUP_BITS-1:0] info_lookup,
  output logic [2:0]             info_count,
  output logic                   ternary_valid,
  output logic [LOOKUP_BITS-1:0] ternary_lookup,
  output logic [15:0]            ternary_key,
  output logic                   filter_read,
  output logic [7:0]             filter_row,
  output logic [3:0]             filter_bit,
  input  logic [6:0]             filter_candidates,
  output logic [1:0]             lane_valid,
  output logic [1:0][1:0]        lane_slice,
  output probe_t [1:0]           lane_probe,
  input  logic [3:0]             credit_return
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // request register
  logic accept;
  logic request_clk;
  logic [127:0] request_key;
  logic [LOOKUP_BITS-1:0] request_lookup;

  assign accept = req_valid && req_ready;
  assign accept_valid = accept;
  assign accept_tag = req_tag;

  // The gate opens while the port is ready (req_ready, a register), and req_valid picks the cycle at the
  // registers' inputs, so that the input port never reaches a gate's enable. Under the gate req_valid is accept.
  lpm_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (req_ready),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (req_valid) begin
      request_key <= req_key;
      request_lookup <= next_lookup;
    end
  end

  // A lookup stays in the request register until it moves to the issue register, because hash stage 2 and the
  // next blocks are taken from the request key. Candidate bits that arrive while the issue register is busy are
  // kept in held_candidates, since the filter word is only valid in the cycle after its read.
  logic request_valid;
  logic request_first;
  logic request_read;
  logic request_held;
  logic filter_go;
  logic move;
  logic issue_free;
  logic hold_load;
  logic hold_clk;
  logic [6:0] held_candidates;
  logic [6:0] candidates;

  assign filter_go = request_valid && !request_read && tables_ready;
  assign move = request_read && issue_free;
  assign hold_load = request_read && !request_held && !issue_free;
  assign candidates = request_held ? held_candidates : filter_candidates;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      request_valid <= 1'b0;
      request_first <= 1'b0;
      request_read <= 1'b0;
      request_held <= 1'b0;
    end else if (accept) begin
      request_valid <= 1'b1;
      request_first <= 1'b1;
      request_read <= 1'b0;
      request_held <= 1'b0;
    end else if (move) begin
      request_valid <= 1'b0;
      request_first <= 1'b0;
      request_read <= 1'b0;
      request_held <= 1'b0;
    end else begin
      request_first <= 1'b0;
      request_read <= request_read || filter_go;
      request_held <= request_held || hold_load;
    end
  end

  lpm_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_candidates <= filter_candidates;
  end

  // filter and ternary requests
  assign filter_read = filter_go;
  assign filter_row = request_key[127:120] ^ request_key[119:112];
  assign filter_bit = request_key[127:124] ^ request_key[115:112];

  assign ternary_valid = request_first;
  assign ternary_lookup = request_lookup;
  assign ternary_key = request_key[127:112];

  // hashes, stage 2 loads with the issue register
  logic [6:0][31:0] hash;

  lpm_hash u_hash (
    .clk         (clk),
    .scan_en     (scan_en),
    .stage1_load (request_first),
    .key         (request_key),
    .stage2_open (request_read),
    .stage2_load (move),
    .hash        (hash)
  );

  // issue register
  logic issue_valid;
  logic issue_first;
  logic issue_done;
  logic issue_clk;
  logic [LOOKUP_BITS-1:0] issue_lookup;
  logic [6:0][15:0] issue_block;
  logic [6:0] issue_pending;
  logic [6:0] issued;

  assign issue_free = !issue_valid || issue_done;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
    end else begin
      issue_valid <= move || (issue_valid && !issue_done);
      issue_first <= move;
    end
  end

  // The gate opens while a request has been read (request_read, a register), and move picks the
  // cycle at the registers' inputs, so that the late issue_free never reaches a gate's enable.
  lpm_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (request_read),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  // block b + 1 of the key is the next block of bin b
  always_ff @(posedge issue_clk) begin
    if (move) begin
      issue_lookup <= request_lookup;
      for (int b = 0; b < BINS; b++) begin
        issue_block[b] <= request_key[111 - 16 * b -: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      issue_pending <= candidates;
    end else begin
      issue_pending <= issue_pending & ~issued;
    end
  end

  // merge unit information
  assign info_valid = issue_first;
  assign info_lookup = issue_lookup;

  always_comb begin
    info_count = '0;
    for (int b = 0; b < BINS; b++) begin
      info_count = info_count + 3'(issue_pending[b]);
    end
  end

  // two highest pending bins
  logic [6:0] above_one;
  logic [6:0] above_two;
  logic [6:0] first_onehot;
  logic [6:0] second_onehot;
  logic has_more;
  logic [2:0] first_bin;
  logic [2:0] second_bin;

  always_comb begin
    above_one[BINS-1] = 1'b0;
    above_two[BINS-1] = 1'b0;
    for (int b = BINS - 2; b >= 0; b--) begin
      above_one[b] = above_one[b+1] || issue_pending[b+1];
      above_two[b] = above_two[b+1] || (above_one[b+1] && issue_pending[b+1]);
    end
  end

  assign first_onehot = issue_pending & ~above_one;
  assign second_onehot = issue_pending & above_one & ~above_two;
  assign has_more = (issue_pending & above_two) != '0;

  always_comb begin
    first_bin = '0;
    second_bin = '0;
    for (int b = 0; b < BINS; b++) begin
      first_bin = first_bin | (first_onehot[b] ? 3'(b) : 3'd0);
      second_bin = second_bin | (second_onehot[b] ? 3'(b) : 3'd0);
    end
  end

  // owner slices and credits of every bin, ahead of the bin choice to keep the issue path short
  logic [3:0][3:0] credit;
  logic [3:0] credit_any;
  logic [3:0] credit_two;
  logic [6:0][3:0] bin_slice;
  logic [6:0] bin_any;
  logic [6:0] bin_two;
  logic [6:0] first_shared;
  logic [3:0] first_slice_onehot;
  logic [3:0] second_slice_onehot;
  logic [1:0] first_slice;
  logic [1:0] second_slice;
  logic first_ok;
  logic second_ok;
  logic [1:0] issue_lane;

  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    assign credit_any[s] = credit[s] != '0;
    assign credit_two[s] = credit[s] > 4'd1;
  end

  for (genvar b = 0; b < BINS; b++) begin : g_bin
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign bin_slice[b][s] = owner_map[2 * b +: 2] == s;
    end

    assign bin_any[b] = (bin_slice[b] & credit_any) != '0;
    assign bin_two[b] = (bin_slice[b] & credit_two) != '0;
    assign first_shared[b] = (bin_slice[b] & first_slice_onehot) != '0;
  end

  always_comb begin
    first_slice_onehot = '0;
    second_slice_onehot = '0;
    first_slice = '0;
    second_slice = '0;
    for (int b = 0; b < BINS; b++) begin
      first_slice_onehot = first_slice_onehot | (first_onehot[b] ? bin_slice[b] : 4'd0);
      second_slice_onehot = second_slice_onehot | (second_onehot[b] ? bin_slice[b] : 4'd0);
      first_slice = first_slice | (first_onehot[b] ? owner_map[2 * b +: 2] : 2'd0);
      second_slice = second_slice | (second_onehot[b] ? owner_map[2 * b +: 2] : 2'd0);
    end
  end

  assign first_ok = (first_onehot & bin_any) != '0;
  assign second_ok = (second_onehot & ((first_shared & bin_two) | (~first_shared & bin_any))) != '0;

  assign issue_lane[0] = issue_valid && tables_ready && first_ok;
  assign issue_lane[1] = issue_lane[0] && second_ok;
  assign issued = (issue_lane[0] ? first_onehot : '0) | (issue_lane[1] ? second_onehot : '0);
  assign issue_done = issue_valid && (issue_pending == '0 || (issue_lane[0] && (second_onehot == '0
      || (issue_lane[1] && !has_more))));

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (reset_q) begin
        credit[s] <= 4'd8;
      end else begin
        credit[s] <= credit[s] + 4'(credit_return[s]) - 4'(issue_lane[0] && first_slice_onehot[s])
            - 4'(issue_lane[1] && second_slice_onehot[s]);
      end
    end
  end

  // probe lanes
  logic lane_clk;
  logic [LOOKUP_BITS-1:0] lane_lookup;
  logic [1:0][2:0] lane_bin;
  logic [1:0][31:0] lane_hash;
  logic [1:0][15:0] lane_block;
  logic [1:0][31:0] picked_hash;
  logic [1:0][15:0] picked_block;

  always_comb begin
    picked_hash = '0;
    picked_block = '0;
    for (int b = 0; b < BINS; b++) begin
      picked_hash[0] = picked_hash[0] | (first_onehot[b] ? hash[b] : '0);
      picked_block[0] = picked_block[0] | (first_onehot[b] ? issue_block[b] : '0);
      picked_hash[1] = picked_hash[1] | (second_onehot[b] ? hash[b] : '0);
      picked_block[1] = picked_block[1] | (second_onehot[b] ? issue_block[b] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= issue_lane;
    end
  end

  lpm_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_lookup <= issue_lookup;
    lane_bin[0] <= first_bin;
    lane_bin[1] <= second_bin;
    lane_slice[0] <= first_slice;
    lane_slice[1] <= second_slice;
    lane_hash <= picked_hash;
    lane_block <= picked_block;
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    assign lane_probe[l].lookup = lane_lookup;
    assign lane_probe[l].bin = lane_bin[l];
    assign lane_probe[l].subbank = lane_hash[l][9:8];
    assign lane_probe[l].row = lane_hash[l][7:0];
    assign lane_probe[l].fingerprint = lane_hash[l][31:10];
    assign lane_probe[l].next_block = lane_block[l];
  end

  // request pacing
  logic request_free;

  assign request_free = !request_valid || move || (filter_go && issue_free);

  // The incoming reset is used here beside its registered copy, so that req_ready is already low in the first
  // cycle of the unit's own reset.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= !reset && !accept && merge_space && tables_ready && enable && request_free;
    end
  end

endmodule
