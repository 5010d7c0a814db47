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
(runs/closing-cts.rst), and the detailed route of flow 1bf203b's global route has now run to its own end: it
converged to zero violations in 2 h 53 min on 8 threads (41.0 GB), and its extraction reads -204.9 ps of setup
without the ECO round (runs/closing-route-end.rst). That database's timing is not the closing run's: since then
the tree stage builds one tree for the clock gates and the registers, repairs setup again after hold, and the
global route stage takes the tree's non-default rules off, keeps the SRAM branch re-pick within reach of the
branch's measured delay and no longer nests its own incremental route session around the resizer's
(runs/closing-timing-probes.rst). Built by `make grt` at commit 739ad32, the tree stage ends at -38.1 ps (TNS -952
ps) against -152.5 ps at flow 0a6bb2b, and the global route stage at -15.5 ps (TNS -288 ps), hold +3.3 ps, without
overflow; that database has not been routed in detail yet. No sign-off run has been made on the new floorplan. Figures in this file come from the
run records named with them: the first full pass is flow 2a906c8 on RTL 21345dd, the closing run's placement flow
13cb065, its clock tree and global route flows 659fe67 to 739ad32, and the route to its end the global route of
flow 1bf203b, all on RTL 8b9771c.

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
| core clock, setup at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | routed, signoff: -59.3 ps, 217 of 32,041 endpoints, 3.084 ns in all (`table_request[139]_reg` through a fanout of 121 into `table_request[24]_reg`); second full pass at global route -136.7 ps, TNS -229.1 ps (the wire from slice 1 into `slice_result[220]_reg`); closing run after the clock tree -152.5 ps, TNS -41,093 ps on placement parasitics (`p2_req_valid` through a hold buffer that drives the port's 30 loads, flow 0a6bb2b); at global route -193.6 ps, TNS -36,298 ps (flow 1bf203b, `table_request[140]_reg` into slice 3's queue heads), and routed to its end and extracted -204.9 ps, TNS -90,733 ps without the ECO round (flow 1bf203b's global route); after the tree stage of flow 7dd6dcb -77.0 ps, TNS -6,274 ps (-98.8 ps read again, with another reference register for the port budgets), and with one tree for gates and registers -38.1 ps, TNS -952 ps (probe of the tree stage, adopted in commit 739ad32); closing run at global route -15.5 ps, TNS -288 ps (flow 739ad32, `p3_rsp_ready` into `u_merge_3.response_next_hop[5]_reg`) | runs/first-full-pass.rst, runs/second-full-pass.rst, runs/closing-cts.rst, runs/closing-route-end.rst, runs/closing-timing-probes.rst |
| hold at SS and FF | 8 ps uncertainty | routed, signoff: -8.6 ps at FF (6 endpoints, all on scan inputs), -2.9 ps at SS and -4.6 ps at TT (1 endpoint), in both modes; closing run's floorplan routed and extracted (flow 1bf203b's global route, no ECO round): -26.6 ps at FF on a scan input; closing run at global route +3.3 ps (flow 739ad32) | runs/first-full-pass.rst, runs/closing-route-end.rst, runs/closing-timing-probes.rst |
| registers on port paths | within 30 ps of the mean arrival | routed, signoff: `clk` 34.7 ps at SS, 33.3 at TT, 31.8 at FF (bar 50 ps, 5% of the period), `ring_clk` 8.6 ps; own clock check with its tighter bar of 30 ps, corrected to signoff's registers and mean: the same 34.7 ps at SS and 31.8 ps at FF (CLOCK FAIL); closing run after the clock tree: `clk` port registers within 25.7 ps of their mean at SS and 23.1 ps at FF on placement parasitics (flow 0a6bb2b, late leaves re-hung; 77.1 ps before); one tree for gates and registers: 17.8 ps at SS and 25.8 ps at FF after the tree stage (probe, commit 739ad32), 18.7 ps at both at global route (flow 739ad32); the route of flow 1bf203b's tree (before the re-hang), extracted: 75.9 ps at SS, 60.8 ps at FF | runs/first-full-pass.rst, runs/first-pass-clocks.rst, runs/closing-cts.rst, runs/closing-timing-probes.rst, runs/closing-route-end.rst |
| SRAM input hold (review finding R10) | no delay buffers on the 2,760 SRAM inputs | 2 on the routed first pass; second full pass 1 after the tree and 6 at global route (14 on the tree of commit a13cabd); closing run 1 after the tree (flow 0a6bb2b; 17 with the lead target of flow ebc94da), 2 at global route (flow 1bf203b); one tree for gates and registers: 9 after the tree (probe of the tree stage, commit 739ad32) and 9 at global route (flow 739ad32), where `u_slice_3.u_subbank_2` is clocked 12.9 ps after its registers at FF | runs/first-full-pass.rst, runs/second-full-pass.rst, runs/closing-cts.rst, runs/closing-timing-probes.rst |
| shift mode at 100 MHz | met | routed, signoff: setup met at SS, TT and FF; hold as in functional mode; SCAN PASS through all sixteen chains of the final netlist | runs/first-full-pass.rst |
| sustained rate, slowest port | at least 500 lookups per 1,000 cycles | 500 | bench `+test=workload` |
| one lookup alone | at most 15 cycles | 15 (seven bins on one slice) | bench `+test=latency` |
| starting utilization | 53% of the L | 53.0% of an L of 78,907 um2 (core) in a 374.2 by 267.3 um die; 55.5% routed (cells and SRAMs, fillers left out) | runs/first-full-pass.rst |
| routability | detailed route converges | closing run's floorplan: converged, 0 violations after eight passes (42,219, 7,426, 5,075, 114, 10, 5, 5, 0) in 2 h 53 min on 8 threads, 41.0 GB, on flow 1bf203b's global route; not yet judged by signoff's routing check. First full pass: not converged, 33,691 violations after its only pass, and signoff read 80,365 rule violations and 3,672 shorts | runs/closing-route-end.rst, runs/closing-route-first-pass.rst, runs/first-full-pass.rst |
| DRC and LVS | no class of error beyond a stock block's | fail: 2,433 shorts in the GDS and 46,533 markers in 18 rules (206 of 1,026 windows); with the router's patches kept (commit b02dd29) 2,471 shorts and 710 markers in 14 rules | runs/first-full-pass.rst |
| SLVT share | at most 32% of cells | 11.1% (11,713 of 105,230 cells) routed | runs/first-full-pass.rst |
| signal layers | M1 to M7 | routed wires on M2 to M7 only (floorplan check) | runs/first-full-pass.rst |
| static IR drop | at most 3% per rail | fail: VDD 4.82%, VSS 5.55%, both at slice 3's SRAM clock branch buffer under the notch (308.1, 133.1 um), feed points at the 50 um bump pitch | runs/first-full-pass.rst |
| slew | 0.32 ns | fail: the scan enable's tree up to 1.302 ns at SS, 135 pins over at SS; scan outputs without port buffers | runs/first-full-pass.rst |
| instances | about 50,000 (estimate) | 92,034 cells after synthesis, 105,230 routed (fillers and taps left out) | runs/port-request-gate.rst, runs/first-full-pass.rst |
| bench coverage | 90% of lines and branches | passed in the first full pass's signoff run | runs/first-full-pass.rst |
| mutants | 26 of 30, 14 of 20 in control logic | passed in the first full pass's signoff run; four survivors in `lpm_merge` (runs/mutants-first.rst) | runs/first-full-pass.rst |
| RC correlation | 5% | on the converged route of the closing run's floorplan (flow 1bf203b's global route): R within 1% of the fit on M2 to M7; C off by 12% on M2 and M3, 8% on M4, 6% on M5, 5% on M6 and 15% on M7 (RC CHECK FAIL); the refit is not yet in the flow | runs/closing-route-end.rst, runs/first-full-pass.rst |
| slack correlation, stage margins | 25 ps | global route to extracted on 199 of the 200 worst endpoints of the converged route (flow 1bf203b): mean -29.2 ps, standard deviation 27.9 ps, correlation 0.563, 47% within 25 ps against the 90% held (SLACK CHECK FAIL); margins not yet set from it | runs/closing-route-end.rst, runs/first-full-pass.rst |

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
- The detailed route on the closing run's floorplan run to its end (runs/closing-route-end.rst): zero violations
  after eight passes in 2 h 53 min on 8 threads, 41.0 GB, with its extraction, the RC and slack correlation on it
  and the routed picture.
- Timing fixes of the tree and global route stages, each from a probe on the closing run's databases
  (runs/closing-timing-probes.rst): setup repaired again after hold repair (-165.6 -> -91.3 ps on the tree stage's
  database), the tree's non-default rules taken off before global route (first route 13 min -> 2.5 min), the SRAM
  branch re-pick kept within 20 um of the branch's measured place (leads 69.7-286.7 -> 52.2-133.7 ps at SS), no
  incremental route session of the script's own around the resizer's repairs, and one tree for the clock gates and
  the registers (tree stage -77.0 -> -38.1 ps).

## Open items

- Sign-off: every miss of the first full pass is listed in signoff/pending. The fixes made since for crossings (no
  chain end on a synchronizer), port buffers, the scan enable's slew, the router's patches, static IR drop (M8
  straps, estimate 1.98% on VDD and 1.76% on VSS) and clock slew (long clock nets split) have not been routed and
  signed off yet.
- The closing run's global route at commit 739ad32 (one tree, no nested route sessions) completed at -15.5 ps of
  setup (TNS -288 ps), hold +3.3 ps, no overflow, `clk` port registers 18.7 ps off their mean at SS and FF
  (runs/closing-timing-probes.rst); it has not been routed in detail, extracted or signed off. `make flow` at this
  commit is not yet shown to run through the route, ECO and final stages.
- Routing converged on the closing run's floorplan (runs/closing-route-end.rst), but on flow 1bf203b's global route;
  the closing run's own route, its ECO round and signoff's routing, DRC and LVS checks on it are still to come. The
  route stage takes about three hours and 41 GB, so it cannot run beside the sign-off run (13 GB) on this machine,
  and the route and the sign-off run together take longer than one working session: the next session starts the
  route first, from the cached global-route database.
- Setup: -15.5 ps (TNS -288 ps) at the closing run's global route (flow 739ad32), on port input paths into
  `u_merge_3`'s response registers; the routed and extracted block of flow 1bf203b reads -204.9 ps (TNS -90,733 ps)
  without the ECO round, and the extracted slack lay 29.2 ps below the global route's on average there. The
  clock-path derate on a tree that parted at the port cost 76 ps after the tree stage (runs/closing-timing-probes.rst);
  the tree stage now builds one tree (-38.1 ps after the stage in its probe), but the clock gates' branches still
  come out late against the registers hung straight on the tree, and a trunk shared by each region's gates and
  registers is not built. Read again, a stage's database times up to 22 ps worse on port paths than the stage
  reported, because the SDC's reference register for the port budgets is picked anew at each read.
- Hold: -26.6 ps at FF on the routed extraction, on a scan input between two gated branches 92 ps apart at FF; the
  trim balances the tree at SS only. 4,362 scan-input and 2,647 other hold buffers after the tree stage with one
  tree.
- SRAM clock leads: 79.2 to 113.8 ps at SS after the tree stage with one tree and 42.9 to 116.4 ps at global route
  (flow 739ad32, `u_slice_3.u_subbank_2` -12.9 ps at FF), with 9 hold buffers on SRAM inputs at both, against none
  for review finding R10; on the routed block of flow 1bf203b 25.7 to 121.7 ps. The leads are not yet
  held inside the plan's band (30 to 100 ps at SS, 25 to 80 ps at FF) at every stage, and the clock leaf nets route
  on M2 and M3 while the tree's estimate takes M5.
- Electrical: 4 slew or capacitance misses at the closing run's global route (flow 739ad32) and 522 on the routed
  extraction of flow 1bf203b before the ECO round; the
  re-hang leaves one leaf buffer input at 618.9 ps of slew on two-tree builds.
- Static IR drop: VDD 4.82% and VSS 5.55% against 3% signed off on the first full pass's grid; the new grid rests on
  the own estimate until `signoff run --only ir` runs on a routed block.
- DRC and LVS: 710 markers in 14 rules and 2,471 shorts on the first full pass's unconverged route with its patches
  kept; nothing measured by signoff on the new floorplan.
- Correlation: on the converged route, R holds within 1% but C lies up to 15% off the fit (RC CHECK FAIL), and the
  global route's slack lies 29.2 ps above the extracted on average, 47% of the 200 worst endpoints within 25 ps
  (SLACK CHECK FAIL). The refitted table and the stage margins from that measurement are not yet in the flow; both
  change every stage's input.
- CI took 19 minutes (1,163 s) on the last landed commit (cacfa77), within the aim of 20; a clean clone of commit
  831dd05 had taken about 37 minutes. The cause of the difference was not traced.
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
