{
  "top": "lpm",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/lpm_sync.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_sram.sv",
    "rtl/lpm_hash.sv",
    "rtl/lpm_port.sv",
    "rtl/lpm_ternary.sv",
    "rtl/lpm_regs.sv",
    "rtl/lpm_ring_node.sv",
    "rtl/lpm_filter.sv",
    "rtl/lpm_probe_queue.sv",
    "rtl/lpm_subbank.sv",
    "rtl/lpm_slice.sv",
    "rtl/lpm_probe_xbar.sv",
    "rtl/lpm_return_xbar.sv",
    "rtl/lpm_merge.sv",
    "rtl/lpm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": null,
  "spec": null,
  "model": null,
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": null
}
