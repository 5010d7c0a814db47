# lpm: IPv6 longest-prefix-match unit

`lpm` is the shared IPv6 longest-prefix-match unit of a switch ASIC. Four pipe ports each send a 128-bit destination
key and get back, in request order, the length and 16-bit next-hop index of the longest stored prefix that matches.
Prefixes up to /16 sit in a sixteen-entry ternary table in flip-flops. Longer ones fall into seven bins, are hashed by
CRC-32C into sixteen bucket SRAMs on four slices, and a presence filter per port picks the bins to probe. It is one
flat block on ASAP7 with a 1.0 GHz core clock, a 100 MHz register ring and twenty fakeram_256x128 macros, built by the
project's own Yosys and OpenROAD Tcl flow.

![placed block, cells coloured by unit](runs/closing-first-placement.png)

The closing run's placed block, with cells coloured by unit (runs/closing-first.rst, flow 13cb065): ports and hashes
dark blue, merge units orange, slices 0 and 1 dark green, slices 2 and 3 light green, ternary table purple, and the
channels' placement blockages grey. The notch is at the north-east. The core clock pin has since moved to the south
edge (commit ebc94da).

**Not signed off.** The first full pass has run: the flow of commit 2a906c8 on the RTL of commit 21345dd went from
synthesis through a routed, filled database and its GDS (`make flow`), and `signoff run signoff/lpm.toml` ran whole
on it in both modes at every corner (runs/first-full-pass.rst; runs/signoff.csv holds the figures that
`signoff run --record` wrote). The run ended SIGNOFF FAIL (20 checks passed; crossings, routing, ir, drc, lvs, slack,
clocks and electrical failed), and every miss now stands in signoff/pending with its figure and cause. The detailed
route still stops after its first pass (`ROUTE_END_ITER` 0, 33,691 violations) and the ECO round is left out
(`ECO_ROUND` 0), because a second pass takes about three hours on this block.

![routed block, signal wires on M2 to M7](runs/first-full-pass-routed.png)

The routed block of the first full pass, signal wires on M2 to M7 over the SRAM outlines (runs/first-full-pass.rst).

Since then the RTL (table read register, commit 8b9771c), the floorplan (16 um channels without rows or cells, the
logic of slices 2 and 3 under its SRAMs), the power grid (M8 straps every 7.2 um), the RC table and the flow from
the clock tree on have changed, each for a miss or a finding of the first full pass. A build at the current commit
therefore does not give the first pass's database again. The closing run on these changes has been built from
synthesis through detailed placement (runs/closing-first.rst), the clock tree and global route
(runs/closing-cts.rst), and one pass of the detailed route (runs/closing-route-first-pass.rst). The global route
stage now completes: the SRAM clock branch's re-pick routes the nets it touches again and clears the estimator's
marks before repair (commit 1bf203b), and on flow 1bf203b the stage ended at -193.6 ps of setup without overflow.
The first detailed-route pass on that database left 42,219 violations in 43 minutes, the channels nearly clean
and the open logic holding 83%. The late registers behind the setup misses came from long wires of the tree
builder's lower levels; the tree now hangs late leaves and gates on earlier tree nets before the trim (commits
e025795, 0a6bb2b). No route to its end, extraction or sign-off run has been made on the new floorplan. Figures in
this file come from the run records named with them: the first full pass is flow 2a906c8 on RTL 21345dd, the
closing run's placement flow 13cb065 and its clock tree and global route flows 659fe67 to 0a6bb2b, all on RTL
8b9771c.

## RTL freeze

The RTL is frozen at commit eb90df4. The clock tree runs showed clock-gate enables that follow a late signal in
the same cycle (port handshakes, the issue stage's `move`, the slice's grant, the reorder buffer's result comparison)
as the block's worst setup paths, and commits ac712f5 and eb90df4 moved those signals from the gates' enables to the
registers' inputs, with outputs unchanged cycle for cycle (runs/cts-enables.rst). From here on an RTL change needs a
reason from a report, a review finding or a failing test, named in its commit.

Changes after freeze:

- commit 21345dd: port request gate enabled by `req_ready`, request register loaded on `req_valid`. Reason: the
  clock-tree report of commit a845887, where `p3_req_valid` into `u_port_3.u_request_gate.u_cell/ENA` was the worst
  path (-166.3 ps, -129.8 ps after repair at global route). Bench, coverage and mutants pass on it; outputs are
  unchanged cycle for cycle (runs/port-request-gate.rst).
- commit 8b9771c: the table read word and its done bit registered in `lpm_regs`, the read selects loaded one-hot
  with the table command, and each slice's sub-bank read select registered one-hot. The staging registers load one
  edge later, at the edge that raises `core_ack`. Reason: the worst setup path of the first full pass (flow of
  commit 2a906c8), -59.3 ps at SS from `table_request[139]_reg` through a fanout of 121 and an OR chain into
  `table_request[24]_reg`, and the same tree as the worst group after global placement (-140.4 ps, -367.6 ps with
  the filters at the east end of the south row). Bench, coverage and mutants pass on it; outputs are unchanged cycle
  for cycle (runs/table-read-register.rst).

## Targets and results

Figures come from the runs named. The first full pass (runs/first-full-pass.rst) is the RTL of commit 21345dd on the
flow of commit 2a906c8, routed, extracted and judged by `signoff run` (build folder of that commit); its timing and
power rest on the SRAM's typical-only model with a 10% derate, so they are estimates where a path touches an SRAM.
Figures before routing rest on placement or global-route parasitics.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | routed, signoff: -59.3 ps, 217 of 32,041 endpoints, 3.084 ns in all (`table_request[139]_reg` through a fanout of 121 into `table_request[24]_reg`); second full pass at global route -136.7 ps, TNS -229.1 ps (the wire from slice 1 into `slice_result[220]_reg`); closing run after the clock tree -152.5 ps, TNS -41,093 ps on placement parasitics (`p2_req_valid` through a hold buffer that drives the port's 30 loads, flow 0a6bb2b); at global route -193.6 ps, TNS -36,298 ps (flow 1bf203b, `table_request[140]_reg` into slice 3's queue heads) | runs/first-full-pass.rst, runs/second-full-pass.rst, runs/closing-cts.rst |
| hold at SS and FF | 8 ps uncertainty | routed, signoff: -8.6 ps at FF (6 endpoints, all on scan inputs), -2.9 ps at SS and -4.6 ps at TT (1 endpoint), in both modes | runs/first-full-pass.rst |
| registers on port paths | within 30 ps of the mean arrival | routed, signoff: `clk` 34.7 ps at SS, 33.3 at TT, 31.8 at FF (bar 50 ps, 5% of the period), `ring_clk` 8.6 ps; own clock check with its tighter bar of 30 ps, corrected to signoff's registers and mean: the same 34.7 ps at SS and 31.8 ps at FF (CLOCK FAIL); closing run after the clock tree: `clk` port registers within 25.7 ps of their mean at SS and 23.1 ps at FF on placement parasitics (flow 0a6bb2b, late leaves re-hung; 77.1 ps before) | runs/first-full-pass.rst, runs/first-pass-clocks.rst, runs/closing-cts.rst |
| SRAM input hold (review finding R10) | no delay buffers on the 2,760 SRAM inputs | 2 on the routed first pass; second full pass 1 after the tree and 6 at global route (14 on the tree of commit a13cabd); closing run 1 after the tree (flow 0a6bb2b; 17 with the lead target of flow ebc94da), 2 at global route (flow 1bf203b) | runs/first-full-pass.rst, runs/second-full-pass.rst, runs/closing-cts.rst |
| shift mode at 100 MHz | met | routed, signoff: setup met at SS, TT and FF; hold as in functional mode; SCAN PASS through all sixteen chains of the final netlist | runs/first-full-pass.rst |
| sustained rate, slowest port | at least 500 lookups per 1,000 cycles | 500 | bench `+test=workload` |
| one lookup alone | at most 15 cycles | 15 (seven bins on one slice) | bench `+test=latency` |
| starting utilization | 53% of the L | 53.0% of an L of 78,907 um2 (core) in a 374.2 by 267.3 um die; 55.5% routed (cells and SRAMs, fillers left out) | runs/first-full-pass.rst |
| routability | detailed route converges | not converged: 33,691 violations after the first pass; signoff reads 80,365 rule violations and 3,672 shorts in the routed wires; closing run's floorplan: 42,219 after the first pass (flow 1bf203b), channels 352, open logic 83%; not routed to its end | runs/first-full-pass.rst, runs/route-first-pass.rst, runs/closing-route-first-pass.rst |
| DRC and LVS | no class of error beyond a stock block's | fail: 2,433 shorts in the GDS and 46,533 markers in 18 rules (206 of 1,026 windows); with the router's patches kept (commit b02dd29) 2,471 shorts and 710 markers in 14 rules | runs/first-full-pass.rst |
| SLVT share | at most 32% of cells | 11.1% (11,713 of 105,230 cells) routed | runs/first-full-pass.rst |
| signal layers | M1 to M7 | routed wires on M2 to M7 only (floorplan check) | runs/first-full-pass.rst |
| static IR drop | at most 3% per rail | fail: VDD 4.82%, VSS 5.55%, both at slice 3's SRAM clock branch buffer under the notch (308.1, 133.1 um), feed points at the 50 um bump pitch | runs/first-full-pass.rst |
| slew | 0.32 ns | fail: the scan enable's tree up to 1.302 ns at SS, 135 pins over at SS; scan outputs without port buffers | runs/first-full-pass.rst |
| instances | about 50,000 (estimate) | 92,034 cells after synthesis, 105,230 routed (fillers and taps left out) | runs/port-request-gate.rst, runs/first-full-pass.rst |
| bench coverage | 90% of lines and branches | passed in the first full pass's signoff run | runs/first-full-pass.rst |
| mutants | 26 of 30, 14 of 20 in control logic | passed in the first full pass's signoff run; four survivors in `lpm_merge` (runs/mutants-first.rst) | runs/first-full-pass.rst |
| RC correlation | 5% | C before routing within 4% of the fit on M2 to M5, the fit 9% higher on M6 and 26% on M7; R before routing 4 to 54% above the fit (M2) | runs/first-full-pass.rst |
| slack correlation, stage margins | 25 ps | global route to extracted on the 200 worst endpoints: mean +2.0 ps, spread 22.1 ps, no correlation (0.035); margins not yet set from it | runs/first-full-pass.rst |

The instance count stays above the requirement's estimate. `LOOKUPS_IN_FLIGHT` is at the bottom of its range (12),
and the plan's Size section says where the rest lies.

## Done

- Specification (plan, interface, integration notes) and three rounds of design review, with every finding covered by a
  named bench run or flow run.
- Full-size RTL of every unit, the reference model and the twelve-run self-checking bench, which passes with the
  workload at 500 lookups per 1,000 cycles and the worst lookup alone at 15 cycles. RTL freeze.
- Coverage and mutant checks in CI.
- The first full pass (runs/first-full-pass.rst): `make flow` at commit 2a906c8 from synthesis to a routed, filled
  database and `final.gds`, and `signoff run signoff/lpm.toml` whole on it, both modes, every corner, recorded in
  runs/signoff.csv. Passed there: lock, size, design, structure, bench, coverage, equiv, rtl, gatesim, mutants,
  placement, grid, macros, parasitics, corners, power (109.6 mW at TT on the workload), constrained, exceptions, sdc
  and goals. Failed, each in signoff/pending: crossings, routing, ir, drc, lvs, slack, clocks (clock slew at TT) and
  electrical.
- The project's own checks on the routed block (`make final-checks`): floorplan and scan targets (CHECK PASS:
  utilization of the L 55.5%, SLVT 11.1%, sixteen chains, signal wires on M2 to M7, nothing in the notch), the scan
  shift simulation of the final netlist (SCAN PASS), the four-state simulation (XCHECK PASS), the clock check at the
  port registers (CLOCK FAIL, 34.7 ps at SS once corrected), and the first RC and slack correlation. Each check was seen to fail on
  a bad input: the floorplan check's wire items on `flow/wire_fault.tcl`'s copy, the scan simulation on
  `scan-sim-fault`'s netlist (chains 3, 9 and 15) and the four-state check on `xcheck-fault`'s copy, all on this
  database (runs/first-full-pass.rst), and the clock check on `flow/clock_fault.tcl`'s copy of a tree
  (runs/first-pass-clocks.rst).
- Hand-off views of the first full pass's final database (`make views`, runs/views-first.rst): GDS, abstract LEF,
  functional timing models at SS, TT and FF, netlist, SPEF and each mode's SDC. Each was read back by OpenROAD or
  OpenSTA (`make views-check`: the models' ports within their budgets at SS and FF, estimates, and OpenSTA's slack
  on the netlist and SPEF equal to the final stage's), and each check failed on a planted fault (`make views-fault`).
- The routed layout picture (runs/first-full-pass-routed.png).
- Flow through global route: the clock tree with its trim of gated branches and early registers, scan chains in clock
  leaf order, a buffer tree for `scan_en`, hold repair that keeps off the input ports' nets and puts scan-input buffers
  at the SI pins, global route without overflow, the route stage with fill, and the ECO and final stages.
- Fixes from the first full pass's sign-off, run through the clock tree but not yet through routing: no scan chain
  ends on a synchronizer's first stage (commit 281aa67, the crossings miss), every scan output has a port buffer and
  electrical repair reaches the scan enable's tree (commit 6b3dedd, the port-buffer and slew misses), the stitch at
  placement and the restitch use one synchronizer test (commit 3f2c175), and long clock nets are split after the
  trim (commits a02c268, 91d651d).
- Routing work: the route map of the first full pass by floorplan region (`make route-map`, runs/route-map.rst), and
  from it 16 um channels with placement blockages and no rows, derived in the plan's Floorplan section; the floorplan
  check fails a cell in a channel (commit 831dd05). The route stage runs the router to its own end with a DRC report
  each pass, and the ECO round extracts in a session of its own so that the router's patches stay (commit 35ed60e).
- The RC table fitted to the first full pass's extraction (flow/tech/rc_table.tcl, generated by flow/correlate.py,
  runs/rc-table.rst).
- The SRAM clock branch picked again at global route on the global route's wires (commit 2b1293a), and since commit
  ebc94da with delay buffers from an early tree net.
- The closing run's clock tree (runs/closing-cts.rst): the core clock pin on the south edge under the tree's root
  and port registers trimmed to the common target took the trim's target from 1,035.0 to 796.8 ps and setup after
  the stage from -409.5 to -176.2 ps. Late leaves and gates of the ungated tree hung on earlier tree nets before the
  trim (commits e025795, 0a6bb2b) took the `clk` port registers from 77.1 to 25.7 ps off their mean at SS and setup
  after the stage from -203.0 to -152.5 ps.
- The global route stage completes with the SRAM branch re-pick (commit 1bf203b: -193.6 ps, no overflow), and the
  closing run's first detailed-route pass is mapped by region (runs/closing-route-first-pass.rst): the 16 um
  channels without cells took the channels from 2,325 violations to 352.
- The merge unit's orders of arrival asserted on every run of the own bench (`make -f tb/bench.mk bench`), each
  assertion seen to fail on its planted fault (`order-fault`).

## Open items

- Sign-off: every miss of the first full pass is listed in signoff/pending. The fixes made since for crossings (no
  chain end on a synchronizer), port buffers, the scan enable's slew, the router's patches, static IR drop (M8
  straps, estimate 1.98% on VDD and 1.76% on VSS) and clock slew (long clock nets split) have not been routed and
  signed off yet.
- Routing: the detailed route has not run to its end on the new floorplan. Its first pass on the closing run's
  global route (flow 1bf203b) left 42,219 violations in 43 minutes at 8 threads (37.3 GB peak), as many as the first
  pass on the older floorplan; the channels are nearly clean (352), and the open logic holds 83% at 102 a tile, its
  cells now filling 43.5% of it against 33.6% there, led by M2 end-of-line keep-outs (runs/closing-route-first-pass.rst).
  The open logic's M2 pin access is not answered beyond the placement density of 0.45, and convergence is not shown.
- The route stage needs 38 GB and the sign-off run 13 GB at once for about an hour, so they cannot run side by side
  on this machine, and the route and the sign-off run together take longer than one working session.
- The global route stage of the current flow (commit 0a6bb2b) does not complete: on the tree with re-hung leaves it
  stopped in its hold repair on `GRT-0229` (a router usage count of 65,535, which went below zero in the
  incremental update), after setup repair had reached -316.4 ps; a probe that routed the dirty nets right after the
  scan-input hold buffers stopped there with the same error (runs/closing-cts.rst). `make flow` at this commit
  therefore stops in the global route stage. The stage of commit 1bf203b completed on the earlier tree at -193.6 ps.
- Setup on the closing run: -152.5 ps after the clock tree stage on placement parasitics, where a BUFx2 hold buffer
  after `p2_req_valid`'s input buffer drives all 30 loads (hold repair runs after setup repair and may break setup),
  then `table_request[142]_reg` into slice 2's queue heads and `p3_rsp_ready` into `u_merge_3.response_tag`. The
  first full pass ended at -59.3 ps routed, and hold at -8.6 ps on scan inputs without the ECO round.
- SRAM clock leads: 78.2 to 132.7 ps at SS and 9.5 to 46.1 ps at FF after the tree (flow 0a6bb2b), one SRAM input
  with a hold buffer (review finding R10), but the re-pick at global route spreads them to 71.5 to 227.3 ps at SS,
  because it keeps each branch's number of delay buffers; clock leaf nets, the SRAM branches' last nets among them,
  route on the signal layers from M2 while the tree's estimate takes M5 (runs/closing-cts.rst).
- Static IR drop: VDD 4.82% and VSS 5.55% against 3% signed off on the first full pass's grid; the new grid rests on
  the own estimate until `signoff run --only ir` runs on a routed block.
- DRC and LVS: 710 markers in 14 rules and 2,471 shorts on the first full pass's unconverged route with its patches
  kept; nothing measured on the new floorplan.
- Correlation: the RC table is fitted to the first full pass's extraction; the 200-endpoint slack comparison and
  the stage margins have not been measured on the closing run, which has no extraction yet.
- CI took 18 minutes (1,081 s) on the last landed commit (fa200b1), within the aim of 20; a clean clone of
  commit 831dd05 had taken about 37 minutes. The cause of the difference was not traced, so the aim is not yet shown
  to hold from one run to the next.
- A whole sign-off run takes about 3.5 hours at 8 jobs on this block: static IR drop alone 2 h 14 min, each mode's
  timing audit at SS over 30 minutes on one thread, and the routing check ended last, at 11,700 s.
- Release 1.0 of the hand-off views waits for the closing run; `make views` has run only on the first full pass.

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
    make signoff         # the whole signoff run on it, in build/signoff/full (8 jobs, about 3.5 hours)
    make final-checks    # the project's own checks of the final database
    make check           # floorplan and scan targets on the placed database
    make views           # hand-off views of the final database, in build/flow/views (about 12 minutes)
    make views-check     # each view read back by OpenROAD or OpenSTA (about 7 minutes)
    make views-fault     # each of those checks on a copy of the views with one planted fault
    make -f tb/bench.mk bench    # the twelve bench runs on Verilator, with the merge order assertions
    make -f tb/bench.mk order-fault    # each merge order assertion on a faulty copy of the top

The route stage runs the router to its own end (`ROUTE_END_ITER` empty) and writes its DRC report after every pass,
and the ECO stage runs its round of repair on extracted parasitics (`ECO_ROUND` 1); `make flow ROUTE_END_ITER=0`
stops after the first pass for a probe.

Each stage of the flow writes its database in build/flow and is redone only when the content of its
inputs changes. Synthesis to global route runs on 4 threads and detailed routing on 8, and the results
repeat exactly at those counts. Probes for routing work: `make route-map` counts the router's violations and the
global route's usage by floorplan region and draws both (from the tables that the global route stage writes),
`make route-first-pass` runs the detailed route's first pass alone on the global-route database, and
`make drc-cells` counts its violations by the cell under each one.

`build/` is a scratch folder; every result is rebuilt from the committed files.

## Tools

Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, as installed on the build machine. Sign-off is the installed `signoff`
command, and only its SIGNOFF PASS counts as signed off.

## Test command

    bash .ci/run

It installs the Debian packages that it needs, then runs `make -j 2 ci`: beside the flow through global placement,
the own bench with its merge order assertions and the lock, design, bench, coverage and mutant checks of `signoff`;
then the placed database's checks in both modes, `signoff run --early` on it, and the floorplan check.
