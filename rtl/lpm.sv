module lpm #(
  parameter int LOOKUPS_IN_FLIGHT = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // port 0, west edge
  input  logic         p0_req_valid,
  output logic         p0_req_ready,
  input  logic [127:0] p0_req_key,
  input  logic [7:0]   p0_req_tag,
  output logic         p0_rsp_valid,
  input  logic         p0_rsp_ready,
  output logic [7:0]   p0_rsp_tag,
  output logic         p0_rsp_hit,
  output logic [7:0]   p0_rsp_length,
  output logic [15:0]  p0_rsp_next_hop,

  // port 1, west edge
  input  logic         p1_req_valid,
  output logic         p1_req_ready,
  input  logic [127:0] p1_req_key,
  input  logic [7:0]   p1_req_tag,
  output logic         p1_rsp_valid,
  input  logic         p1_rsp_ready,
  output logic [7:0]   p1_rsp_tag,
  output logic         p1_rsp_hit,
  output logic [7:0]   p1_rsp_length,
  output logic [15:0]  p1_rsp_next_hop,

  // port 2, south edge
  input  logic         p2_req_valid,
  output logic         p2_req_ready,
  input  logic [127:0] p2_req_key,
  input  logic [7:0]   p2_req_tag,
  output logic         p2_rsp_valid,
  input  logic         p2_rsp_ready,
  output logic [7:0]   p2_rsp_tag,
  output logic         p2_rsp_hit,
  output logic [7:0]   p2_rsp_length,
  output logic [15:0]  p2_rsp_next_hop,

  // port 3, south edge
  input  logic         p3_req_valid,
  output logic         p3_req_ready,
  input  logic [127:0] p3_req_key,
  input  logic [7:0]   p3_req_tag,
  output logic         p3_rsp_valid,
  input  logic         p3_rsp_ready,
  output logic [7:0]   p3_rsp_tag,
  output logic         p3_rsp_hit,
  output logic [7:0]   p3_rsp_length,
  output logic [15:0]  p3_rsp_next_hop,

  // register ring, north edge
  input  logic [5:0]   ring_node_id,
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,

  // scan, north edge
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import lpm_pkg::*;

  // resets
  logic core_reset_synced;
  logic ring_reset_synced;
  logic reset;
  logic ring_reset;

  lpm_sync #(
    .RESET (1'b1)
  ) u_core_reset_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .data    (1'b1),
    .synced  (core_reset_synced)
  );

  lpm_sync #(
    .RESET (1'b1)
  ) u_ring_reset_sync (
    .clk     (ring_clk),
    .clear_n (ring_rst_n),
    .data    (1'b1),
    .synced  (ring_reset_synced)
  );

  assign reset = !core_reset_synced;
  assign ring_reset = !ring_reset_synced;

  // lookup ports
  logic [3:0] req_valid;
  logic [3:0] req_ready;
  logic [3:0][127:0] req_key;
  logic [3:0][7:0] req_tag;
  logic [3:0] rsp_valid;
  logic [3:0] rsp_ready;
  logic [3:0][7:0] rsp_tag;
  logic [3:0] rsp_hit;
  logic [3:0][7:0] rsp_length;
  logic [3:0][15:0] rsp_next_hop;

  assign req_valid[0] = p0_req_valid;
  assign req_key[0] = p0_req_key;
  assign req_tag[0] = p0_req_tag;
  assign rsp_ready[0] = p0_rsp_ready;
  assign p0_req_ready = req_ready[0];
  assign p0_rsp_valid = rsp_valid[0];
  assign p0_rsp_tag = rsp_tag[0];
  assign p0_rsp_hit = rsp_hit[0];
  assign p0_rsp_length = rsp_length[0];
  assign p0_rsp_next_hop = rsp_next_hop[0];

  assign req_valid[1] = p1_req_valid;
  assign req_key[1] = p1_req_key;
  assign req_tag[1] = p1_req_tag;
  assign rsp_ready[1] = p1_rsp_ready;
  assign p1_req_ready = req_ready[1];
  assign p1_rsp_valid = rsp_valid[1];
  assign p1_rsp_tag = rsp_tag[1];
  assign p1_rsp_hit = rsp_hit[1];
  assign p1_rsp_length = rsp_length[1];
  assign p1_rsp_next_hop = rsp_next_hop[1];

  assign req_valid[2] = p2_req_valid;
  assign req_key[2] = p2_req_key;
  assign req_tag[2] = p2_req_tag;
  assign rsp_ready[2] = p2_rsp_ready;
  assign p2_req_ready = req_ready[2];
  assign p2_rsp_valid = rsp_valid[2];
  assign p2_rsp_tag = rsp_tag[2];
  assign p2_rsp_hit = rsp_hit[2];
  assign p2_rsp_length = rsp_length[2];
  assign p2_rsp_next_hop = rsp_next_hop[2];

  assign req_valid[3] = p3_req_valid;
  assign req_key[3] = p3_req_key;
  assign req_tag[3] = p3_req_tag;
  assign rsp_ready[3] = p3_rsp_ready;
  assign p3_req_ready = req_ready[3];
  assign p3_rsp_valid = rsp_valid[3];
  assign p3_rsp_tag = rsp_tag[3];
  assign p3_rsp_hit = rsp_hit[3];
  assign p3_rsp_length = rsp_length[3];
  assign p3_rsp_next_hop = rsp_next_hop[3];

  // register block and ring node
  logic ring_request;
  logic ring_write;
  logic [15:0] ring_address;
  logic [31:0] ring_write_data;
  logic core_ack;
  logic [31:0] core_read_data;
  logic [1:0] core_status;
  logic core_ready;
  logic [13:0] owner_map;
  logic [3:0] port_enable;
  logic table_valid;
  table_request_t table_request;
  logic [3:0] slice_done;
  logic [3:0][127:0] slice_read_data;
  logic [3:0] filter_done;
  logic [3:0][127:0] filter_read_data;
  logic ternary_done;
  logic [127:0] ternary_read_data;
  logic clear_valid;
  logic [7:0] clear_row;

  lpm_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .scan_en         (scan_en),
    .node_id         (ring_node_id),
    .in_valid        (ring_in_valid),
    .in_data         (ring_in_data),
    .out_valid       (ring_out_valid),
    .out_data        (ring_out_data),
    .ring_request    (ring_request),
    .ring_write      (ring_write),
    .ring_address    (ring_address),
    .ring_write_data (ring_write_data),
    .core_ack        (core_ack),
    .core_read_data  (core_read_data),
    .core_status     (core_status),
    .core_ready      (core_ready)
  );

  lpm_regs #(
    .LOOKUPS_IN_FLIGHT (LOOKUPS_IN_FLIGHT)
  ) u_regs (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .ring_request      (ring_request),
    .ring_write        (ring_write),
    .ring_address      (ring_address),
    .ring_write_data   (ring_write_data),
    .core_ack          (core_ack),
    .core_read_data    (core_read_data),
    .core_status       (core_status),
    .core_ready        (core_ready),
    .owner_map         (owner_map),
    .port_enable       (port_enable),
    .table_valid       (table_valid),
    .table_request     (table_request),
    .slice_done        (slice_done),
    .slice_read_data   (slice_read_data),
    .filter_done       (filter_done),
    .filter_read_data  (filter_read_data),
    .ternary_done      (ternary_done),
    .ternary_read_data (ternary_read_data),
    .clear_valid       (clear_valid),
    .clear_row         (clear_row)
  );

  // front end, merge units and filters
  logic [3:0][LOOKUP_BITS-1:0] next_lookup;
  logic [3:0] merge_space;
  logic [3:0] accept_valid;
  logic [3:0][7:0] accept_tag;
  logic [3:0] info_valid;
  logic [3:0][LOOKUP_BITS-1:0] info_lookup;
  logic [3:0][2:0] info_count;
  logic [3:0] ternary_valid;
  logic [3:0][LOOKUP_BITS-1:0] ternary_lookup;
  logic [3:0][15:0] ternary_key;
  logic [3:0] ternary_result_valid;
  logic [3:0][LOOKUP_BITS-1:0] ternary_result_lookup;
  logic [3:0] ternary_result_hit;
  logic [3:0][4:0] ternary_result_length;
  logic [3:0][15:0] ternary_result_next_hop;
  logic [3:0] filter_read;
  logic [3:0][7:0] filter_row;
  logic [3:0][3:0] filter_bit;
  logic [3:0][6:0] filter_candidates;
  logic [3:0][1:0] lane_valid;
  logic [3:0][1:0][1:0] lane_slice;
  probe_t [3:0][1:0] lane_probe;
  logic [3:0][3:0] port_credit;
  logic [3:0][3:0] slice_credit;
  logic [3:0][3:0] port_result_valid;
  result_t [3:0][3:0] port_result;

  lpm_port #(
    .PORT (0)
  ) u_port_0 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .req_valid         (req_valid[0]),
    .req_ready         (req_ready[0]),
    .req_key           (req_key[0]),
    .req_tag           (req_tag[0]),
    .tables_ready      (core_ready),
    .enable            (port_enable[0]),
    .owner_map         (owner_map),
    .next_lookup       (next_lookup[0]),
    .merge_space       (merge_space[0]),
    .accept_valid      (accept_valid[0]),
    .accept_tag        (accept_tag[0]),
    .info_valid        (info_valid[0]),
    .info_lookup       (info_lookup[0]),
    .info_count        (info_count[0]),
    .ternary_valid     (ternary_valid[0]),
    .ternary_lookup    (ternary_lookup[0]),
    .ternary_key       (ternary_key[0]),
    .filter_read       (filter_read[0]),
    .filter_row        (filter_row[0]),
    .filter_bit        (filter_bit[0]),
    .filter_candidates (filter_candidates[0]),
    .lane_valid        (lane_valid[0]),
    .lane_slice        (lane_slice[0]),
    .lane_probe        (lane_probe[0]),
    .credit_return     (port_credit[0])
  );

  lpm_merge #(
    .LOOKUPS_IN_FLIGHT (LOOKUPS_IN_FLIGHT)
  ) u_merge_0 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .next_lookup      (next_lookup[0]),
    .space            (merge_space[0]),
    .accept_valid     (accept_valid[0]),
    .accept_tag       (accept_tag[0]),
    .info_valid       (info_valid[0]),
    .info_lookup      (info_lookup[0]),
    .info_count       (info_count[0]),
    .ternary_valid    (ternary_result_valid[0]),
    .ternary_lookup   (ternary_result_lookup[0]),
    .ternary_hit      (ternary_result_hit[0]),
    .ternary_length   (ternary_result_length[0]),
    .ternary_next_hop (ternary_result_next_hop[0]),
    .result_valid     (port_result_valid[0]),
    .result           (port_result[0]),
    .rsp_valid        (rsp_valid[0]),
    .rsp_ready        (rsp_ready[0]),
    .rsp_tag          (rsp_tag[0]),
    .rsp_hit          (rsp_hit[0]),
    .rsp_length       (rsp_length[0]),
    .rsp_next_hop     (rsp_next_hop[0])
  );

  lpm_filter #(
    .COPY (0)
  ) u_filter_0 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .read            (filter_read[0]),
    .read_row        (filter_row[0]),
    .read_bit        (filter_bit[0]),
    .candidates      (filter_candidates[0]),
    .table_valid     (table_valid),
    .table_request   (table_request),
    .table_done      (filter_done[0]),
    .table_read_data (filter_read_data[0]),
    .clear_valid     (clear_valid),
    .clear_row       (clear_row)
  );

  lpm_port #(
    .PORT (1)
  ) u_port_1 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .req_valid         (req_valid[1]),
    .req_ready         (req_ready[1]),
    .req_key           (req_key[1]),
    .req_tag           (req_tag[1]),
    .tables_ready      (core_ready),
    .enable            (port_enable[1]),
    .owner_map         (owner_map),
    .next_lookup       (next_lookup[1]),
    .merge_space       (merge_space[1]),
    .accept_valid      (accept_valid[1]),
    .accept_tag        (accept_tag[1]),
    .info_valid        (info_valid[1]),
    .info_lookup       (info_lookup[1]),
    .info_count        (info_count[1]),
    .ternary_valid     (ternary_valid[1]),
    .ternary_lookup    (ternary_lookup[1]),
    .ternary_key       (ternary_key[1]),
    .filter_read       (filter_read[1]),
    .filter_row        (filter_row[1]),
    .filter_bit        (filter_bit[1]),
    .filter_candidates (filter_candidates[1]),
    .lane_valid        (lane_valid[1]),
    .lane_slice        (lane_slice[1]),
    .lane_probe        (lane_probe[1]),
    .credit_return     (port_credit[1])
  );

  lpm_merge #(
    .LOOKUPS_IN_FLIGHT (LOOKUPS_IN_FLIGHT)
  ) u_merge_1 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .next_lookup      (next_lookup[1]),
    .space            (merge_space[1]),
    .accept_valid     (accept_valid[1]),
    .accept_tag       (accept_tag[1]),
    .info_valid       (info_valid[1]),
    .info_lookup      (info_lookup[1]),
    .info_count       (info_count[1]),
    .ternary_valid    (ternary_result_valid[1]),
    .ternary_lookup   (ternary_result_lookup[1]),
    .ternary_hit      (ternary_result_hit[1]),
    .ternary_length   (ternary_result_length[1]),
    .ternary_next_hop (ternary_result_next_hop[1]),
    .result_valid     (port_result_valid[1]),
    .result           (port_result[1]),
    .rsp_valid        (rsp_valid[1]),
    .rsp_ready        (rsp_ready[1]),
    .rsp_tag          (rsp_tag[1]),
    .rsp_hit          (rsp_hit[1]),
    .rsp_length       (rsp_length[1]),
    .rsp_next_hop     (rsp_next_hop[1])
  );

  lpm_filter #(
    .COPY (1)
  ) u_filter_1 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .read            (filter_read[1]),
    .read_row        (filter_row[1]),
    .read_bit        (filter_bit[1]),
    .candidates      (filter_candidates[1]),
    .table_valid     (table_valid),
    .table_request   (table_request),
    .table_done      (filter_done[1]),
    .table_read_data (filter_read_data[1]),
    .clear_valid     (clear_valid),
    .clear_row       (clear_row)
  );

  lpm_port #(
    .PORT (2)
  ) u_port_2 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .req_valid         (req_valid[2]),
    .req_ready         (req_ready[2]),
    .req_key           (req_key[2]),
    .req_tag           (req_tag[2]),
    .tables_ready      (core_ready),
    .enable            (port_enable[2]),
    .owner_map         (owner_map),
    .next_lookup       (next_lookup[2]),
    .merge_space       (merge_space[2]),
    .accept_valid      (accept_valid[2]),
    .accept_tag        (accept_tag[2]),
    .info_valid        (info_valid[2]),
    .info_lookup       (info_lookup[2]),
    .info_count        (info_count[2]),
    .ternary_valid     (ternary_valid[2]),
    .ternary_lookup    (ternary_lookup[2]),
    .ternary_key       (ternary_key[2]),
    .filter_read       (filter_read[2]),
    .filter_row        (filter_row[2]),
    .filter_bit        (filter_bit[2]),
    .filter_candidates (filter_candidates[2]),
    .lane_valid        (lane_valid[2]),
    .lane_slice        (lane_slice[2]),
    .lane_probe        (lane_probe[2]),
    .credit_return     (port_credit[2])
  );

  lpm_merge #(
    .LOOKUPS_IN_FLIGHT (LOOKUPS_IN_FLIGHT)
  ) u_merge_2 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .next_lookup      (next_lookup[2]),
    .space            (merge_space[2]),
    .accept_valid     (accept_valid[2]),
    .accept_tag       (accept_tag[2]),
    .info_valid       (info_valid[2]),
    .info_lookup      (info_lookup[2]),
    .info_count       (info_count[2]),
    .ternary_valid    (ternary_result_valid[2]),
    .ternary_lookup   (ternary_result_lookup[2]),
    .ternary_hit      (ternary_result_hit[2]),
    .ternary_length   (ternary_result_length[2]),
    .ternary_next_hop (ternary_result_next_hop[2]),
    .result_valid     (port_result_valid[2]),
    .result           (port_result[2]),
    .rsp_valid        (rsp_valid[2]),
    .rsp_ready        (rsp_ready[2]),
    .rsp_tag          (rsp_tag[2]),
    .rsp_hit          (rsp_hit[2]),
    .rsp_length       (rsp_length[2]),
    .rsp_next_hop     (rsp_next_hop[2])
  );

  lpm_filter #(
    .COPY (2)
  ) u_filter_2 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .read            (filter_read[2]),
    .read_row        (filter_row[2]),
    .read_bit        (filter_bit[2]),
    .candidates      (filter_candidates[2]),
    .table_valid     (table_valid),
    .table_request   (table_request),
    .table_done      (filter_done[2]),
    .table_read_data (filter_read_data[2]),
    .clear_valid     (clear_valid),
    .clear_row       (clear_row)
  );

  lpm_port #(
    .PORT (3)
  ) u_port_3 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .req_valid         (req_valid[3]),
    .req_ready         (req_ready[3]),
    .req_key           (req_key[3]),
    .req_tag           (req_tag[3]),
    .tables_ready      (core_ready),
    .enable            (port_enable[3]),
    .owner_map         (owner_map),
    .next_lookup       (next_lookup[3]),
    .merge_space       (merge_space[3]),
    .accept_valid      (accept_valid[3]),
    .accept_tag        (accept_tag[3]),
    .info_valid        (info_valid[3]),
    .info_lookup       (info_lookup[3]),
    .info_count        (info_count[3]),
    .ternary_valid     (ternary_valid[3]),
    .ternary_lookup    (ternary_lookup[3]),
    .ternary_key       (ternary_key[3]),
    .filter_read       (filter_read[3]),
    .filter_row        (filter_row[3]),
    .filter_bit        (filter_bit[3]),
    .filter_candidates (filter_candidates[3]),
    .lane_valid        (lane_valid[3]),
    .lane_slice        (lane_slice[3]),
    .lane_probe        (lane_probe[3]),
    .credit_return     (port_credit[3])
  );

  lpm_merge #(
    .LOOKUPS_IN_FLIGHT (LOOKUPS_IN_FLIGHT)
  ) u_merge_3 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .next_lookup      (next_lookup[3]),
    .space            (merge_space[3]),
    .accept_valid     (accept_valid[3]),
    .accept_tag       (accept_tag[3]),
    .info_valid       (info_valid[3]),
    .info_lookup      (info_lookup[3]),
    .info_count       (info_count[3]),
    .ternary_valid    (ternary_result_valid[3]),
    .ternary_lookup   (ternary_result_lookup[3]),
    .ternary_hit      (ternary_result_hit[3]),
    .ternary_length   (ternary_result_length[3]),
    .ternary_next_hop (ternary_result_next_hop[3]),
    .result_valid     (port_result_valid[3]),
    .result           (port_result[3]),
    .rsp_valid        (rsp_valid[3]),
    .rsp_ready        (rsp_ready[3]),
    .rsp_tag          (rsp_tag[3]),
    .rsp_hit          (rsp_hit[3]),
    .rsp_length       (rsp_length[3]),
    .rsp_next_hop     (rsp_next_hop[3])
  );

  lpm_filter #(
    .COPY (3)
  ) u_filter_3 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .read            (filter_read[3]),
    .read_row        (filter_row[3]),
    .read_bit        (filter_bit[3]),
    .candidates      (filter_candidates[3]),
    .table_valid     (table_valid),
    .table_request   (table_request),
    .table_done      (filter_done[3]),
    .table_read_data (filter_read_data[3]),
    .clear_valid     (clear_valid),
    .clear_row       (clear_row)
  );

  // ternary table
  lpm_ternary u_ternary (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .lookup_valid    (ternary_valid),
    .lookup_number   (ternary_lookup),
    .lookup_key      (ternary_key),
    .result_valid    (ternary_result_valid),
    .result_lookup   (ternary_result_lookup),
    .result_hit      (ternary_result_hit),
    .result_length   (ternary_result_length),
    .result_next_hop (ternary_result_next_hop),
    .table_valid     (table_valid),
    .table_request   (table_request),
    .table_done      (ternary_done),
    .table_read_data (ternary_read_data),
    .clear_valid     (clear_valid)
  );

  // probe crossbar and slices
  logic [3:0][3:0][1:0] slice_probe_valid;
  probe_t [3:0][3:0][1:0] slice_probe;
  logic [3:0][3:0] slice_result_valid;
  result_t [3:0][3:0] slice_result;

  lpm_probe_xbar u_probe_xbar (
    .lane_valid        (lane_valid),
    .lane_slice        (lane_slice),
    .lane_probe        (lane_probe),
    .slice_probe_valid (slice_probe_valid),
    .slice_probe       (slice_probe)
  );

  lpm_slice #(
    .SLICE (0)
  ) u_slice_0 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .probe_valid     (slice_probe_valid[0]),
    .probe           (slice_probe[0]),
    .credit_return   (slice_credit[0]),
    .result_valid    (slice_result_valid[0]),
    .result          (slice_result[0]),
    .table_valid     (table_valid),
    .table_request   (table_request),
    .table_done      (slice_done[0]),
    .table_read_data (slice_read_data[0]),
    .clear_valid     (clear_valid),
    .clear_row       (clear_row)
  );

  lpm_slice #(
    .SLICE (1)
  ) u_slice_1 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .probe_valid     (slice_probe_valid[1]),
    .probe           (slice_probe[1]),
    .credit_return   (slice_credit[1]),
    .result_valid    (slice_result_valid[1]),
    .result          (slice_result[1]),
    .table_valid     (table_valid),
    .table_request   (table_request),
    .table_done      (slice_done[1]),
    .table_read_data (slice_read_data[1]),
    .clear_valid     (clear_valid),
    .clear_row       (clear_row)
  );

  lpm_slice #(
    .SLICE (2)
  ) u_slice_2 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .probe_valid     (slice_probe_valid[2]),
    .probe           (slice_probe[2]),
    .credit_return   (slice_credit[2]),
    .result_valid    (slice_result_valid[2]),
    .result          (slice_result[2]),
    .table_valid     (table_valid),
    .table_request   (table_request),
    .table_done      (slice_done[2]),
    .table_read_data (slice_read_data[2]),
    .clear_valid     (clear_valid),
    .clear_row       (clear_row)
  );

  lpm_slice #(
    .SLICE (3)
  ) u_slice_3 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .probe_valid     (slice_probe_valid[3]),
    .probe           (slice_probe[3]),
    .credit_return   (slice_credit[3]),
    .result_valid    (slice_result_valid[3]),
    .result          (slice_result[3]),
    .table_valid     (table_valid),
    .table_request   (table_request),
    .table_done      (slice_done[3]),
    .table_read_data (slice_read_data[3]),
    .clear_valid     (clear_valid),
    .clear_row       (clear_row)
  );

  // credit returns
  for (genvar p = 0; p < PORTS; p++) begin : g_credit_port
    for (genvar s = 0; s < SLICES; s++) begin : g_credit_slice
      assign port_credit[p][s] = slice_credit[s][p];
    end
  end

  // return crossbar
  lpm_return_xbar u_return_xbar (
    .clk                (clk),
    .reset              (reset),
    .slice_result_valid (slice_result_valid),
    .slice_result       (slice_result),
    .port_result_valid  (port_result_valid),
    .port_result        (port_result)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
