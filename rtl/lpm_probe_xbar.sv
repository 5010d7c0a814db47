module lpm_probe_xbar
  import lpm_pkg::*;
(
  input  logic [3:0][1:0]        lane_valid,
  input  logic [3:0][1:0][1:0]   lane_slice,
  input  probe_t [3:0][1:0]      lane_probe,
  output logic [3:0][3:0][1:0]   slice_probe_valid,
  output probe_t [3:0][3:0][1:0] slice_probe
);

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      for (genvar l = 0; l < 2; l++) begin : g_lane
        assign slice_probe_valid[s][p][l] = lane_valid[p][l] && lane_slice[p][l] == 2'(s);
        assign slice_probe[s][p][l] = lane_probe[p][l];
      end
    end
  end

endmodule
