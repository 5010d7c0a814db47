include = ["signoff/lpm.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# scan is stitched after placement by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis; scan_en is low in functional mode"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["ring_request_reg", "core_ack_reg", "core_ready_reg"]
reason = "four-phase handshake levels between ring_clk and clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ring_write_reg", "ring_address[*]_reg", "ring_write_data[*]_reg"]
reason = "loaded one ring cycle before the request rises and held until the acknowledge falls; the core samples them under its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["core_read_data[*]_reg", "u_regs.core_status[*]_reg"]
reason = "held by the core from before the acknowledge rises until the request falls; the ring node samples them under its synchronized acknowledge"
