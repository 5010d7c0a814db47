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

**Not signed off.** The RTL and testbench are complete, the flow runs through the route stage, and the CI checks
pass on the placed block. Detailed routing does not converge yet: a second pass would take about three hours
(runs/route-density.rst), so for the first full pass the flow stops the router after its first pass
(`ROUTE_END_ITER`) and leaves the ECO round out (`ECO_ROUND`). On the RTL of commit 21345dd (one change after
freeze, runs/port-request-gate.rst) the route stage of the flow of commit 2a906c8 wrote a routed and filled database
with 33,691 violations after that pass (runs/route-first-pass.rst; an earlier run on RTL eb90df4 was lost at fill,
now fixed). The final stage, the GDS, the whole sign-off run and the hand-off views have not run on it. Commit
a13cabd then changed the clock tree's SRAM branch (runs/cts-sram-branch.rst), so the make targets of later commits
rebuild from the clock tree. Figures in this file come from the commits that the named run records give; the newest
are from commits 2a906c8 (route) and a13cabd (clock tree).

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

## Targets and results

Figures come from the runs named. Runs up to runs/route-density.rst used the RTL of commit 2ccfcf0; runs/cts-enables.rst
used the RTL of commits ac712f5 and eb90df4, and runs/port-request-gate.rst that of commit 21345dd. No figure below comes from a routed block: before routing they rest on
placement or global-route parasitics and the SRAM's typical-only model with a 10% derate.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | at global route after repair -79.3 ps, TNS -989.6 ps (RTL 21345dd, slice 1 into `slice_result[214]_reg`); -129.8 ps on RTL eb90df4 (input port `p3_req_valid` into port 3's request gate, -166.3 ps after the tree) | runs/port-request-gate.rst, runs/grt-scan-hold.rst |
| hold at SS and FF | 8 ps uncertainty | at global route after hold repair +1.8 ps (RTL 21345dd), +4.3 ps (RTL eb90df4) | runs/port-request-gate.rst, runs/grt-scan-hold.rst |
| registers on port paths | within 30 ps of the mean arrival | after the clock tree of commit a13cabd (RTL 21345dd) `clk` 25.5 ps (SS) and 28.6 ps (FF) off the mean of all its registers (CLOCK PASS); 38.2 ps (CLOCK FAIL) on the flow before it, 39.8 ps off the port registers' own mean at its global route | runs/cts-sram-branch.rst, runs/port-request-gate.rst |
| SRAM input hold (review finding R10) | no delay buffers on the 2,760 SRAM inputs | 14 after the clock tree of commit a13cabd (SRAM clock lead at FF down to -24.9 ps); 2 on the flow before it at global route; none on RTL eb90df4 | runs/cts-sram-branch.rst, runs/port-request-gate.rst |
| shift mode at 100 MHz | met | not timed; SCAN PASS through all sixteen chains on the detailed placement of commit a845887 | tb/scan, runs/cts-barred-cells.rst |
| sustained rate, slowest port | at least 500 lookups per 1,000 cycles | 500 | bench `+test=workload` |
| one lookup alone | at most 15 cycles | 15 (seven bins on one slice) | bench `+test=latency` |
| starting utilization | 53% of the L | 53.0% of an L of 76,995 um2 in a 369.7 by 264.1 um box | runs/placement-first.rst |
| routability | detailed route converges | not converged: 33,691 violations after the first pass (RTL 21345dd, flow 2a906c8, route stage with fill); 33,505 on RTL eb90df4 (database lost at fill); 42,308 before on RTL 2ccfcf0 (47,568 at density 0.65; 32,894 with global-route adjustments of 0.6 on M2 and 0.45 on M3) | runs/route-first-pass.rst, runs/route-density.rst, runs/route-adjust.rst, runs/route-pin-access.rst |
| SLVT share | at most 32% of cells | 12.0% on the legalized placement of commit a845887 | floorplan check, runs/cts-barred-cells.rst |
| signal layers | M1 to M7 | M2 to M7 at global route, zero overflow (RTL 21345dd and eb90df4) | runs/port-request-gate.rst, runs/grt-scan-hold.rst |
| static IR drop | at most 3% per rail | not run | |
| instances | about 50,000 (estimate) | 92,034 cells after synthesis (RTL 21345dd; 89,796 on RTL eb90df4), five gate families barred | runs/port-request-gate.rst, runs/cts-barred-cells.rst |
| bench coverage | 90% of lines and branches | passed on RTL 21345dd (`make ci-function`) | runs/port-request-gate.rst |
| mutants | 26 of 30, 14 of 20 in control logic | passed on RTL 21345dd (`make ci-function`); the four unreachable survivors in `lpm_merge` of runs/mutants-first.rst are from RTL eb90df4 | runs/port-request-gate.rst |
| RC correlation, slack correlation, stage margins | 5%, 25 ps | not run, no routed block | |

The instance count stays above the requirement's estimate. `LOOKUPS_IN_FLIGHT` is at the bottom of its range (12),
and the plan's Size section says where the rest lies.

## Done

- Specification (plan, interface, integration notes) and three rounds of design review, with every finding covered by a
  named bench run or flow run.
- Full-size RTL of every unit, the reference model and the twelve-run self-checking bench, which passes with the
  workload at 500 lookups per 1,000 cycles and the worst lookup alone at 15 cycles. RTL freeze.
- Coverage and mutant checks in CI.
- Flow through global route: the clock tree with its trim of gated branches and early registers, scan chains in clock
  leaf order, a buffer tree for `scan_en`, hold repair that keeps off the input ports' nets and puts scan-input buffers
  at the SI pins, global route without overflow. The floorplan check, `signoff run --early` on the placed database, the
  scan shift simulation (tb/scan, SCAN PASS on all sixteen chains of the first clock tree's database), the four-state
  check (tb/xcheck) and the clock check (`flow/check_clock.tcl`, which fails on the first tree).
- signoff's structure, equivalence, RTL, gate-simulation and crossing checks passed on the netlist of the first clock
  tree's database (RTL 2ccfcf0), with the crossing entries that name the synchronized registers.
- Routing violations counted by cell (`make route-first-pass`, `make drc-cells`, runs/route-pin-access.rst): AO221,
  AO222, AO32, OA222 and OA33 left 0.96 to 1.95 first-pass violations an instance against 0.51 or fewer for any other
  cell, and the technology set-up bars them. The suspicion that the scan flip-flop SDFHx1 led was refuted (0.51 an
  instance, 22% of the violations on 36% of the cell area).
- Scan chains begin and end on the flip-flops nearest their own ports: 68 to 72 um from port to flip-flop, where the
  band stitch had left up to 559 um and a scan output at -210.5 ps (runs/scan-ends.rst).
- Global route with repair runs through on the platform's order (incremental routing started before the repairs):
  zero overflow, -129.8 ps and hold +4.3 ps on RTL eb90df4, -79.3 ps and hold +1.8 ps on RTL 21345dd
  (runs/grt-scan-hold.rst, runs/port-request-gate.rst).
- The route stage runs through: on RTL 21345dd the first pass of detailed routing (33,691 violations, 1 h 34 min at
  8 threads, 38.2 GB at its peak), no antenna violation, 1,059,352 fillers (runs/route-first-pass.rst). A first run
  on RTL eb90df4 stopped at fill (DPL-0050), which is fixed.
- The flow's ECO stage (`flow/eco.tcl`, which reroutes after clearing the wires of any net whose pin the router
  cannot reach), final stage, GDS rule and the targets `make signoff` and `make final-checks` are written; none has run
  on a routed block. The ECO round is left out while `ECO_ROUND` is 0.

## Open items

- Detailed routing does not converge. Three attempts on the RTL of commit 2ccfcf0: density 0.65 (47,568 violations
  after the first pass), density 0.45 (42,308, and about three hours a pass after that), and global-route adjustments
  of 0.6 on M2 and 0.45 on M3 (32,894, 22% fewer, at 106 ps more setup before repair). Two thirds of the violations
  are on M2, led by its end-of-line keep-out at the cells' pins. The fourth attempt, with the five worst gate families
  barred, ended its first pass with 33,505 (runs/route-first-pass.rst). About 4,700 violations lie on no cell, many
  in the columns beside the SRAMs' pin edges (count on RTL 2ccfcf0). The router's DRC report held 33,736 violations
  where its log counted 42,308 on RTL 2ccfcf0; the cause is not known.
- The first full pass stops the router after its first pass and leaves the ECO round out, so its routed block keeps
  the first pass's violations. The routed database of the flow of commit 2a906c8 exists only in a build folder; the
  ECO and final stages, the GDS, the whole `signoff run` in both modes with its record (runs/signoff.csv), the
  pending rows of its misses, IR drop, the correlation of RC and slack, the routed layout picture and the hand-off
  views are not done. The router's DRC report held 31,427 violations where its log counted 33,691.
- Setup at global route on RTL 21345dd: -79.3 ps, TNS -989.6 ps. The worst path ends in a BUFx24 into 67.9 fF with
  534 ps of slew at `slice_result[214]_reg/D`, a wire across the block from slice 1 to the result register;
  `p3_rsp_ready` into merge unit 3's response registers follows at -33.3 ps (runs/port-request-gate.rst). After the
  clock tree a hold buffer behind `p2_req_valid`'s input buffer drove 23 loads (112.7 ps): hold repair still puts
  buffers on input paths.
- The SRAM clock branch trades port-register spread against SRAM input hold. With the branch buffer next to the
  SRAM (flow up to commit 2a906c8) the wire loaded the tree net and port 0's request registers ended 17 ps late:
  `clk` port registers 38.2 ps off the mean of all registers (CLOCK FAIL), 2 hold buffers on SRAM inputs. With the
  buffer at the tree (commit a13cabd) 25.5 / 28.6 ps (CLOCK PASS) but 14 hold buffers on SRAM inputs, since ten
  SRAMs are clocked after their registers at FF. The branch picks its tree net for the slow corner's lead only;
  picking it for the fast corner's is the next run (runs/cts-sram-branch.rst).
- `flow/check_clock.tcl` now judges the port registers against the mean clock arrival at all the clock's registers,
  SRAMs left out, as signoff's help describes its clocks check; whether signoff's set of registers is the same has
  not been compared. It failed on the global-route database of RTL 21345dd with placement parasitics (38.2 ps at
  the slow corner, 14,338 registers) and passed on the clock tree of commit a13cabd (25.5 / 28.6 ps).
- The logic of slices 2 and 3 is placed far from its SRAMs, and the window round the notch's inner corner is the most
  used part of the global route (87% of M2 and M3 at density 0.45).
- CI takes about 47 minutes (2,849 s on its last run) against an aim of 20 (placement, mutants and the early run
  lead). The bench runs the ring clock at 10.008 ns so that its phase against the core clock sweeps.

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

`ROUTE_END_ITER` (0: the router's first pass only) and `ECO_ROUND` (0: no ECO round) are set for the first full
pass; `make flow ROUTE_END_ITER= ECO_ROUND=1` runs the router to its own end and the ECO round.

Each stage of the flow writes its database in build/flow and is redone only when the content of its
inputs changes. Synthesis to global route runs on 4 threads and detailed routing on 8, and the results
repeat exactly at those counts. Two probes serve routing work: `make route-first-pass` runs the
detailed route's first pass alone on the global-route database, and `make drc-cells` counts its
violations by the cell under each one.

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
