# lpm: IPv6 longest-prefix-match unit

`lpm` is the shared IPv6 longest-prefix-match unit of a switch ASIC. Four pipe ports each send a 128-bit destination
key and get back, in request order, the length and 16-bit next-hop index of the longest stored prefix that matches.
Prefixes up to /16 sit in a sixteen-entry ternary table in flip-flops. Longer ones fall into seven bins, are hashed by a
CRC on the CRC-32C polynomial, neither reflected nor inverted, into sixteen bucket SRAMs on four slices, and a presence filter per port picks the bins to probe. It is one
flat block on ASAP7 with a 1.0 GHz core clock, a 100 MHz register ring and twenty fakeram_256x128 macros, built by the
project's own Yosys and OpenROAD Tcl flow.

![routed block, signal wires on M2 to M7](runs/closing-eco-route.png)

The closing run's routed block, signal wires on M2 to M7 over the SRAM outlines, with the notch at the north-east
kept free (runs/closing-eco-route.rst).

**Not signed off.** The closing run is the fifth closing build (RTL 8b9771c), built by `make flow` from an empty
build folder: the stages up to the route with the flow of commit 0b03d51 (runs/closing-margins.rst), then the two
ECO rounds, the final stage and the GDS with the flow of commit edcd9f1 (runs/closing-eco-route.rst). Each ECO
round routes every scan-enable net again, which ended the route's stops on register SE pins without an access
point (DRT-1231), and the useful skew leaves the SDC's reference register for the port budgets where it is; both
rounds' routes converged to zero violations in one attempt. `signoff run signoff/lpm.toml --record` ran whole on
its final database at 11 jobs (runs/closing-eco-route.rst, runs/signoff.csv):

    SIGNOFF FAIL lpm (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing, DRC, LVS, static IR drop (VDD 1.57%, VSS 1.73%), clocks (clock slew and port skew), crossings, goals and
every function, logic and other layout and timing check pass. The run took 48 minutes and was judged against the
pending rows as they stood before it, which named the previous closing run; hold at SS and TT, at SRAM pins, had no
row and so failed. signoff/pending now lists each miss of this run with its figure and cause: setup -33.747 ps at
SS (83 endpoints), hold -28.383 ps at FF, -7.942 ps at TT and -8.359 ps at SS in both modes, all at SRAM pins of
SRAMs clocked too late or too early, and slew (159 pins over at SS).

The previous closing run (runs/closing-skew.rst: tree, global route and route of the second closing build, ECO
rounds of commit ba3ede2) read SIGNOFF OPEN with setup -45.11 ps at SS, hold -0.948 ps at FF, 97 slew misses at SS
and clock slew 87.9 ps at TT; its database is not kept. The fourth closing build (runs/closing-clock-slew.rst)
showed clock slew repaired to 46.0 ps at TT by signoff's clocks check.

Figures in this file come from the run records named with them. The closing run's figures are from commit 0b03d51
up to the route and commit edcd9f1 from the ECO rounds on (runs/closing-margins.rst, runs/closing-eco-route.rst);
the previous closing run's from the flow of commit ba3ede2 on the route of the flows of commits cf1dd71 and 56b56fa
(runs/closing-skew.rst); the second closing build's, the same route without the useful skew, from those flows
(runs/closing-sized.rst); the fourth closing build's from commits 6d85e08 and 5436390; the first full pass is flow
2a906c8 on RTL 21345dd. All closing figures are on RTL 8b9771c. The records and documents were last brought up to
date at the commit that lands them, after commit edcd9f1.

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

Figures come from the runs named. The closing run is the fifth closing build (runs/closing-margins.rst up to the
route, runs/closing-eco-route.rst from there), RTL of commit 8b9771c, judged by a whole `signoff run`; its timing and power rest on the
SRAM's typical-only model with a 10% derate, so they are estimates where a path touches an SRAM.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | fail. Closing run, signoff: -33.747 ps, 83 of 32,326 endpoints, 1.084 ns in all (`u_slice_2.u_subbank_3`'s read data into the slice result registers: that SRAM is clocked 50.3 ps after its registers at SS; next, `u_merge_3` on the `p3_rsp_ready` input budget); met at TT and FF; extracted before the ECO rounds -145.5 ps; at global route -14.4 ps. Previous closing run: -45.11 ps | runs/closing-eco-route.rst, runs/closing-margins.rst |
| hold at SS and FF | 8 ps uncertainty | fail. Closing run, signoff, the same in both modes: -28.383 ps at FF (19 endpoints), -7.942 ps at TT and -8.359 ps at SS (2 endpoints each), all at SRAM pins: the inputs of `u_slice_2.u_subbank_3` and `u_slice_3.u_subbank_0`, clocked 50 to 65 ps after their registers, and at SS `u_slice_2.u_subbank_0`'s read data into `slice_result[271]_reg`. Previous closing run: -0.948 ps at FF | runs/closing-eco-route.rst |
| registers on port paths | within 30 ps of the mean arrival | fail. Closing run, own clock check: `clk` port registers 34.4 ps off the mean at SS (`u_merge_0.response_length[3]_reg`), 26.2 ps at FF (CLOCK FAIL); `ring_clk` 2.7 ps. Signoff's clocks check passes (its bar 50 ps) | runs/closing-eco-route.rst |
| SRAM input hold (review finding R10) | no delay buffers on the 2,760 SRAM inputs | fail. Closing run: 3 hold buffers on SRAM inputs on the final database (flow's count); SRAM leads -65.1 to 113.8 ps at SS against the plan's band of 30 to 100 ps: the first ECO round's clock slew repeaters put `u_slice_3.u_subbank_0` and `u_slice_2.u_subbank_3` 65.1 and 50.3 ps after their registers | runs/closing-eco-route.rst |
| shift mode at 100 MHz | met | closing run, signoff: setup met at SS, TT and FF in mode shift; hold as in functional mode (above); SCAN PASS through all sixteen chains of the final netlist | runs/closing-eco-route.rst |
| sustained rate, slowest port | at least 500 lookups per 1,000 cycles | 500 | bench `+test=workload` |
| one lookup alone | at most 15 cycles | 15 (seven bins on one slice) | bench `+test=latency` |
| starting utilization | 53% of the L | 53.2% of an L of 78,629 um2 in a 373.5 by 266.8 um die (99,625 um2), closing run (floorplan check) | runs/closing-eco-route.rst |
| routability | detailed route converges | closing run: the route 36,485 -> 0 violations in seven passes, 1 h 14 min on 8 threads, 37.7 GB; the first ECO round's route 14,615 -> 0 in seven passes, 43 min, 42.2 GB, and the second's 8,206 -> 0 in seven, 42 min, 42.5 GB, each in one attempt; signoff's routing check passes | runs/closing-margins.rst, runs/closing-eco-route.rst |
| DRC and LVS | no class of error beyond a stock block's | closing run, signoff: DRC and LVS pass (the kit has no LVS deck: wires traced to pins) | runs/closing-eco-route.rst |
| SLVT share | at most 32% of cells | 13.4% (14,343 of 107,050 cells), closing run | runs/closing-eco-route.rst |
| signal layers | M1 to M7 | routed wires on M2 to M7 only (floorplan check and signoff's routing check), closing run | runs/closing-eco-route.rst |
| static IR drop | at most 3% per rail | closing run, signoff: VDD 1.57% (11.0 mV), VSS 1.73% (12.1 mV), feed points at the 50 um bump pitch; SRAM power is the specification's estimate, so the drop is an estimate | runs/closing-eco-route.rst |
| slew | 0.32 ns | fail. Closing run, signoff, the same in both modes: 159 pins over at SS (worst 0.536 ns at far loads in slice 1's queue 1), 155 at TT, 171 at FF; not yet traced. Clock slew passes signoff's clocks check (16 of 16 items) | runs/closing-eco-route.rst |
| instances | about 50,000 (estimate) | 90,638 cells after synthesis, 107,050 on the closing run's final database (fillers and taps left out) | runs/closing-eco-route.rst |
| bench coverage | 90% of lines and branches | passed in the closing run's sign-off | runs/closing-eco-route.rst |
| mutants | 26 of 30, 14 of 20 in control logic | passed in the closing run's sign-off; four survivors in `lpm_merge` (runs/mutants-first.rst) | runs/closing-eco-route.rst |
| RC correlation | 5% | fail on the closing run (own check on its final database): C off the fit by 11% on M2, 13% on M3, 9% on M4, 6% on M5, 15% on M7; the placement estimate's clock wire 14% low in R and 8% in C. A table fitted on the first closing build took a build of its own to global route and is not in the flow (SRAM leads up to 155.6 ps there) | runs/closing-eco-route.rst, runs/closing-routed.rst |
| slack correlation | each of the 200 worst setup endpoints at global route within 25 ps of its extracted slack | fail. Closing run, before the ECO rounds, all 200 read by name: 155 within 25 ps, mean -15.5 ps, standard deviation 29.1 ps, correlation 0.317, the farthest `slice_result[248]_reg/D` 116.6 ps worse at extraction | runs/closing-margins.rst |
| stage setup margins | placement, tree and global route each get a margin set from the loss measured at the next stage, met on the final run | fail. Closing run, all 200 read by name: the margins cover the losses (placement 66.1 ps against 275 ps, the tree 25.8 against 30, global route 15.5 against 35; MARGIN CHECK PASS), but no stage's repair reached its margin: placement 26.5 ps of slack, the tree -3.0 ps, global route -14.4 ps | runs/closing-margins.rst |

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
- Hand-off views of the first closing build's final database (runs/closing-routed.rst), as first built on the first full
  pass's (`make views`, runs/views-first.rst): GDS, abstract LEF,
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
- The closing run built by `make flow` through route, ECO round and final stage (runs/closing-routed.rst): the
  detailed route converged in seven passes (1 h 17 min, 38.3 GB), the ECO round repaired slew, setup and hold on the
  extraction with every routed cell held in place and routed its 1,714 changed cells to zero violations. On its
  final database, signoff's routing, DRC, LVS, static IR drop, crossings, placement, grid, macros, power, logic
  and function checks pass, and of its timing group sdc, constrained, exceptions, corners and parasitics (partial
  runs); the pending rows of routing, DRC, LVS, IR drop, crossings
  and port buffers are gone.
- Correlation on a run's own extraction fits the placement estimate's signal and clock wire values as well as the
  layers, and compares global-route slack with the extraction before the ECO round (`flow/correlate.py`); the
  margin table of the stages (`flow/margins.py`) is part of `make final-checks`. Both were seen to fail on the
  closing run. Since commit 0b03d51 each next stage reads the 200 worst endpoints' slack by name, the slack
  correlation holds every one of them to 25 ps, and the margin table judges placement's margin too; `make
  checks-fault` (in CI) shows each check failing or stopping on six planted faults, one at a time (runs/closing-margins.rst).
- ECO rounds on the closing run (runs/closing-eco-route.rst): each round routes every scan-enable net again with
  its changed nets (commit 752bc87), and both rounds' routes converged in one attempt where the first round had
  stopped three times on register SE pins without an access point (DRT-1231); the useful skew leaves the SDC's
  reference register for the port budgets in place (commit edcd9f1), which took the final database from -188.9 ps
  (1,932 hold buffers, most on port inputs) to -33.7 ps of setup.
- Documents: the ring clock range (8 to 80 `clk` periods), the retry rule for busy answers, the reset entry windows
  with real delays, `CONTROL`'s reset value as read, and the hash named as a CRC on the CRC-32C polynomial, neither
  reflected nor inverted (interface, integration notes and plan).
- The second closing build (runs/closing-sized.rst): the tree stage sizes the clock gates for the wire to their branch
  buffer and splits their input nets (runs/closing-cts-gates.rst), the tree and global route stages repair to the
  margin table's 40 ps, and a second ECO round works on the first round's route. Against the first closing build:
  setup -127.05 -> -119.89 ps (TNS -32.65 -> -6.49 ns), hold -14.8 -> -0.256 ps, clock slew 88.7 -> 79.4 ps at TT,
  slew misses at SS 80 -> 33, port registers 42.1 -> 35.9 ps, and the margin table passes. The scan shift
  simulation models every clock gate size (commit 424ddb3).
- Useful skew in the ECO rounds (runs/closing-skew.rst, commits 79f864e and ba3ede2): each round first moves
  register clock pins, a register short at its input with slack after it later by a chain of clock buffers, one
  short after it with slack at its input earlier onto a net of its own clock branch, each by at most half the gap
  between its two slacks and within 10 ps of hold at FF. On the same route: setup -119.89 -> -45.11 ps (TNS -6.49
  -> -1.47 ns, 247 -> 81 endpoints); hold -0.256 -> -0.948 ps, clock slew 79.4 -> 87.9 ps at TT and slew misses at
  SS 33 -> 97, which are open below.
- Clock slew repair in the ECO rounds (runs/closing-clock-slew.rst, commits 6d85e08, bf70b5f and 5436390): register
  and SRAM clock pins over 57 ps at SS get a larger driver or, where none helps, a repeater at their centre, so
  that the tree's long leaf wires and the SRAM branch wires end at repeater inputs. On the fourth closing build's
  first round, 241 pins were over 57 ps at SS on the route's extraction (SRAM pins up to 481.8 ps); on the round's
  own extraction no register clock pin was over 55 ps at TT (probe), while eleven SRAM clock pins stayed at 66.8 to
  193.2 ps behind their repeaters; on its final database signoff's clocks check read 46.0 ps at TT (limit 60). The useful skew's earlier moves take
  a net only within 20 um of one of its pins and with its loads at most 45 ps at SS, and scan inputs get 5 ps of
  hold margin.

## Open items

Each miss below stands in signoff/pending with its figure and cause; the figures are the closing run's
(runs/closing-margins.rst up to the route, runs/closing-eco-route.rst from there) unless another run is named. Closure of the block is
open (not signed off), and release 1.0 waits for a closing run that signs off.

- Sign-off: SIGNOFF FAIL on the closing run, failed: slack; open: electrical. With the pending rows as they now
  stand, each failing slack and electrical item of that run has a row of its own: `signoff run --only
  slack,electrical` on the same database reads both checks OPEN.
- SRAM clock branches, the cause of the worst setup and hold misses: the branch buffer stands at the tree net's
  pin nearest the SRAM and drives a long wire to the SRAM's clock pin, which lies on the SRAM's north edge away
  from free rows. The first ECO round's clock slew repair put repeaters in front of these pins and legalization
  placed them where rows are free, which put `u_slice_3.u_subbank_0` 65.1 ps and `u_slice_2.u_subbank_3` 50.3 ps
  after their registers at SS. Their read data sets the worst setup (-33.747 ps) and their inputs the worst hold
  (-28.383 ps at FF); 3 hold buffers stand on SRAM inputs against none for review finding R10. The branch buffer
  belongs at the SRAM's pin, where the tree stage picks the SRAM's lead (`flow/sram_branch.tcl`), which needs a
  build from the tree stage.
- Setup: -33.747 ps at SS (83 endpoints), as above; next in line `u_merge_3`'s response registers on the
  `p3_rsp_ready` input budget. The ECO rounds' setup repair does not hold once routed (the resizer judges the nets
  that it changes without their wires, `EST-0027`).
- Hold: -28.383 ps at FF, -7.942 ps at TT and -8.359 ps at SS in both modes, at SRAM pins, as above.
- Electrical: 159 slew misses at SS (worst 0.536 ns at far loads in slice 1's queue 1), 155 at TT and 171 at FF;
  not yet traced.
- Port registers: `clk` port registers 34.4 ps off their mean at SS by the own clock check (bar 30 ps).
- Correlation: RC CHECK FAIL (C 6 to 15% off the fit on M2, M3, M4, M5 and M7, clock wire estimate 14% low in R) and
  SLACK CHECK FAIL (155 of the 200 worst global-route endpoints within 25 ps of their extracted slack, the slice
  result registers behind the SRAMs up to 116.6 ps worse).
- Stage margins: placement 275 ps, tree 30 ps and global route 35 ps cover the losses measured on this build (66.1,
  25.8 and 15.5 ps), but no stage's repair reaches its margin (placement 26.5 ps of slack, the tree -3.0 ps, global
  route -14.4 ps). 275 ps was set from the second closing build's table, which read placement's loss over 43 of its
  200 endpoints; read by name the loss is 66.1 ps, so by the plan's rule the next build's placement margin is 70 ps.
- The clock slew repair can put a repeater in front of the SDC's reference register for the port budgets, which
  would move every port budget by the repeater's delay within the round; neither round did so on the closing run.
- Read again, a stage's database times up to 22 ps worse on port paths than the stage reported, because the SDC's
  reference register for the port budgets is picked anew at each read, and the flow reads the SDC before the
  parasitics, so its pick can differ from signoff's.
- Release run from a clean clone (about 6 hours with sign-off) not made. The hand-off views were built and checked
  on an earlier closing database (runs/closing-routed.rst), not on the closing run's.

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
    make signoff         # the whole signoff run on it, in build/signoff/full (8 jobs; 40 minutes at 11)
    make final-checks    # the project's own checks of the final database
    make checks-fault    # the margin table and the slack correlation on planted faults
    make check           # floorplan and scan targets on the placed database
    make views           # hand-off views of the final database, in build/flow/views (about 12 minutes)
    make views-check     # each view read back by OpenROAD or OpenSTA (about 7 minutes)
    make views-fault     # each of those checks on a copy of the views with one planted fault
    make -f tb/bench.mk bench    # the twelve bench runs on Verilator, with the merge order assertions
    make -f tb/bench.mk order-fault    # each merge order assertion on a faulty copy of the top

The route stage runs the router to its own end (`ROUTE_END_ITER` empty) and writes its DRC report after every pass,
and the ECO stages (`eco`, then `eco2` on its result) each run a round of useful skew and repair on extracted
parasitics and route the changes (`ECO_ROUND` 1; each round's moves in build/flow/ECO_skew.rpt, ECO being `eco` or
`eco2`); `make flow ROUTE_END_ITER=0` stops after the first pass for a probe.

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
the own bench with its merge order assertions and the lock, design, bench, coverage and mutant checks of `signoff`,
and the planted faults of the margin table and the slack correlation (`make checks-fault`);
then the placed database's checks in both modes, `signoff run --early` on it, and the floorplan check.
