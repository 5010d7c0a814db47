module lpm #(
  parameter int LOOKUPS_IN_FLIGHT = 16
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

endmodule
