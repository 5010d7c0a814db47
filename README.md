# lpm: IPv6 longest-prefix-match unit

`lpm` is the shared IPv6 longest-prefix-match unit of a switch ASIC. Four pipe ports each send a 128-bit destination
key and get back, in request order, the length and 16-bit next-hop index of the longest stored prefix that matches.
Prefixes up to /16 sit in a ternary table in flip-flops; longer ones are hashed by CRC-32C into sixteen bucket SRAMs,
with a presence filter per port choosing the bins to probe. It is one flat block on ASAP7 with a 1.0 GHz core clock,
a 100 MHz register ring and twenty fakeram_256x128 macros, built by the project's own Yosys and OpenROAD Tcl flow.

Status: the specification, RTL and testbench are being brought up. Nothing is signed off.

## Documents

- doc/plan.rst: the specification, with pipeline, sizes, floorplan and clocking
- doc/interface.rst: ports, ring frames, registers and every outcome seen at them
- doc/integration.rst: what the chip must provide and know
- doc/design_review.rst: faults found in the plan and the tests that cover them

## Tools

Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, as installed on the build machine. Sign-off is the installed `signoff`
command; only its SIGNOFF PASS counts as signed off.

## Test command

    bash .ci/run
