# lpm: IPv6 longest-prefix-match unit

`lpm` is the shared IPv6 longest-prefix-match unit of a switch ASIC. Four pipe ports each send a 128-bit destination
key and get back, in request order, the length and 16-bit next-hop index of the longest stored prefix that matches.
Prefixes up to /16 sit in a sixteen-entry ternary table in flip-flops. Longer ones fall into seven bins, are hashed by
CRC-32C into sixteen bucket SRAMs on four slices, and a presence filter per port picks the bins to probe. It is one
flat block on ASAP7 with a 1.0 GHz core clock, a 100 MHz register ring and twenty fakeram_256x128 macros, built by the
project's own Yosys and OpenROAD Tcl flow.

![placed block, cells coloured by unit](runs/cts-first-placement.png)

The placed block under its first clock tree, with cells coloured by unit (runs/cts-first.rst): ports and hashes dark
blue, merge units orange, slices 0 and 1 dark green, slices 2 and 3 light green, ternary table purple. The notch is at
the north-east.

**Not signed off.** The RTL, testbench and the flow through global route are complete, and the CI checks pass on
them. On the placement at density 0.65 the clock tree met the port-register bar and hold, and global route had no
overflow, but setup missed by 139.7 ps at global route. The first detailed route was stopped after its first pass had left 47,568 violations on a
placement packed to a density of 0.65 (runs/route-first.rst). The flow now places at 0.45; its clock tree stage ran
in this session, and its global and detailed route have not. The routed database, the ECO round, the
GDS, the whole sign-off run and the hand-off views are not done yet. RTL freeze is not declared.

## Targets and results

Figures come from the runs named, on the RTL of commit 2ccfcf0. The clock tree and global route runs used the flow of
commit 3ed5ac3 with a placement density of 0.65; the flow of commit 7fb9334 places at 0.45, and its own figures are
those marked 0.45. Before routing they rest on placement or global-route parasitics.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | -54.1 ps after the clock tree, -139.7 ps at global route; at 0.45, -131.8 ps after the clock tree | runs/cts-trim.rst, runs/grt-first.rst, runs/cts-density.rst |
| hold at SS and FF | 8 ps uncertainty | +5.0 ps after the clock tree, -3.7 ps at global route; at 0.45, +9.9 ps after the clock tree | runs/cts-trim.rst, runs/grt-first.rst, runs/cts-density.rst |
| registers on port paths | within 30 ps of the mean arrival | 17.8 ps after the clock tree; 71.6 ps on global-route parasitics; at 0.45, 30.2 ps after the clock tree | runs/cts-trim.rst, runs/grt-first.rst, runs/cts-density.rst |
| SRAM input hold (review finding R10) | no delay buffers on the 2,760 SRAM inputs | none after the clock tree and after global route; at 0.45, 29 after the clock tree | runs/cts-trim.rst, runs/grt-first.rst, runs/cts-density.rst |
| shift mode at 100 MHz | met | not timed; SCAN PASS through all sixteen chains on the clock tree's database | tb/scan |
| sustained rate, slowest port | at least 500 lookups per 1,000 cycles | 500 | bench `+test=workload` |
| one lookup alone | at most 15 cycles | 15 (seven bins on one slice) | bench `+test=latency` |
| starting utilization | 53% of the L | 53.0% of an L of 76,995 um2 in a 369.7 by 264.1 um box; 55.4% at global route | runs/placement-first.rst, `make check` on grt.odb |
| routability | detailed route converges | 47,568 violations after the first pass at density 0.65, stopped | runs/route-first.rst |
| SLVT share | at most 32% of cells | 9.3% at global route | `make check` on grt.odb |
| signal layers | M1 to M7 | M2 to M7 at global route, zero overflow | runs/grt-first.rst |
| static IR drop | at most 3% per rail | not run | |
| instances | about 50,000 (estimate) | 81,642 cells after synthesis | runs/placement-first.rst |
| bench coverage | 90% of lines and branches | 99.5% of lines, 98.9% of branches | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 in control logic | passed, four unreachable survivors in `lpm_merge` | runs/mutants-first.rst |
| RC correlation, slack correlation, stage margins | 5%, 25 ps | not run | |

The instance count stays above the requirement's estimate. `LOOKUPS_IN_FLIGHT` is at the bottom of its range (12),
and the plan's Size section says where the rest lies.

## Done

- Specification (plan, interface, integration notes) and three rounds of design review, with every finding covered by a
  named bench run or flow run.
- Full-size RTL of every unit, the reference model and the twelve-run self-checking bench, which passes with the
  workload at 500 lookups per 1,000 cycles and the worst lookup alone at 15 cycles.
- Coverage and mutant checks in CI.
- Flow through global route: the clock tree with its trim of early branches and scan chains in clock leaf order, a
  buffer tree for `scan_en`, global route without overflow. The floorplan check, `signoff run --early` on the placed
  database, the scan shift simulation (tb/scan, SCAN PASS on all sixteen chains of the clock tree's database), the
  four-state check (tb/xcheck) and the clock check (`flow/check_clock.tcl`, which fails on the first tree).
- signoff's structure, equivalence, RTL, gate-simulation and crossing checks passed on the netlist of the first clock
  tree's database, with the crossing entries that name the synchronized registers.

## Open items

- Detailed routing did not converge on the placement at density 0.65 (47,568 violations after 1 h 33 min, 38.9 GB),
  because cells were packed into tiles of up to 77% cell area. The flow now places at 0.45. Its clock tree stage
  ends at -131.8 ps of setup on `p3_rsp_ready` into a clock gate's enable, hold +9.9 ps with 29 buffers on SRAM
  inputs, and `clk` port registers 30.2 ps from their mean (0.2 ps over the bar). Its global route and detailed route
  have not run (runs/cts-density.rst).
- Setup at global route (0.65) missed by 139.7 ps on a rerouted wire of the register block and by up to 88.6 ps on
  input ports whose hold buffers sit in front of a clock gate's enable (runs/grt-first.rst).
- On global-route parasitics the port registers of `clk` spread 71.6 ps from their mean, because one leaf buffer sits
  in a channel of the filter SRAMs with a slow input wire.
- The logic of slices 2 and 3 is placed far from its SRAMs, and the window round the notch's inner corner is the most
  used part of the global route (82% to 88% on M2 to M4).
- The ECO round, fill, the GDS, the whole `signoff run` in both modes with its record, IR drop and the correlation of
  RC and slack are not done. The hand-off views are not written.
- RTL freeze is not declared. Clock-gate enables fed from input ports and from the owner map lose the gate's branch
  delay of about 100 ps, which an RTL change (an earlier enable) would remove.
- The congestion map of `report_congestion` loses its column spacing.
- CI takes about 37 minutes against an aim of 20 (placement 14, mutants 7, the early run 7). The bench runs the ring
  clock at 10.008 ns so that its phase against the core clock sweeps.

## Documents

- doc/plan.rst: the specification, with pipeline, sizes, floorplan and clocking
- doc/interface.rst: ports, ring frames, registers and every outcome seen at them
- doc/integration.rst: what the chip must provide and know
- doc/design_review.rst: faults found in the plan and the tests that cover them
- runs/: records of the runs that decided something

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, with `lpm_pkg` for shared types |
| model/ | reference model |
| tb/ | self-checking testbench, its local cell models, and the four-state check |
| constraints/ | `func.sdc` and `shift.sdc` |
| flow/ | one script per stage, and flow/tech/ with the set-up script and its generated cell lists |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run records and pictures |

## Building

    make flow            # synthesis to the routed and filled GDS, build/flow/final.gds
    make signoff         # the whole signoff run on it, in build/signoff/full
    make final-checks    # the project's own checks of the final database
    make check           # floorplan and scan targets on the placed database
    make -f tb/bench.mk bench    # the twelve bench runs on Verilator

Each stage of the flow writes its database in build/flow and is redone only when the content of its
inputs changes. The flow runs on 8 threads, and its results repeat exactly at that count.

`build/` is a scratch folder; every result is rebuilt from the committed files.

## Tools

Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, as installed on the build machine. Sign-off is the installed `signoff`
command, and only its SIGNOFF PASS counts as signed off.

## Test command

    bash .ci/run

It installs the Debian packages that it needs, then runs `make ci`: the lock, design, bench and mutant checks of
`signoff`, the flow through global placement with its checks in both modes, `signoff run --early` on the placed
database, and the floorplan check.
