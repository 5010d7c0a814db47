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

**Not signed off.** The RTL and testbench are complete, the flow runs through the clock tree on the frozen RTL (global
route ran through on the RTL of commit 2ccfcf0), and the CI checks pass on the placed block. Detailed routing does not converge yet: its first pass left 33,000 to 42,000 violations on the RTL of commit
2ccfcf0, and a second pass would take about three hours (runs/route-density.rst, runs/route-adjust.rst). A count of
those violations by cell (runs/route-pin-access.rst) put a quarter of them on five gate families at 5% of the cells,
and the flow now bars them; on the netlist without them the first pass counted 21% to 25% fewer violations at each point up to 80% of the pass, where the record ends (runs/route-barred-cells.rst). There is no routed
database, so the ECO round, fill, the GDS, the whole sign-off run and the hand-off views are not done. RTL freeze is
declared at commit eb90df4 (see below). Figures in this file come from the commits that the named run records give;
the newest are from commits a845887 and 54ec74f (runs/cts-barred-cells.rst, runs/route-barred-cells.rst).

## RTL freeze

The RTL is frozen at commit eb90df4. The clock tree runs showed clock-gate enables that follow a late signal in
the same cycle (port handshakes, the issue stage's `move`, the slice's grant, the reorder buffer's result comparison)
as the block's worst setup paths, and commits ac712f5 and eb90df4 moved those signals from the gates' enables to the
registers' inputs, with outputs unchanged cycle for cycle (runs/cts-enables.rst). From here on an RTL change needs a
reason from a report, a review finding or a failing test, named in its commit.

## Targets and results

Figures come from the runs named. Runs up to runs/route-density.rst used the RTL of commit 2ccfcf0; runs/cts-enables.rst
used the RTL of commits ac712f5 and eb90df4. No figure below comes from a routed block: before routing they rest on
placement or global-route parasitics and the SRAM's typical-only model with a 10% derate.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | after the clock tree -166.3 ps at commit a845887 (input port `p3_req_valid` into port 3's request gate), -45.5 ps in run B; at global route -128.7 ps after setup repair, same path (commit 54ec74f, stage stopped in legalization afterwards) | runs/cts-barred-cells.rst, runs/cts-enables.rst |
| hold at SS and FF | 8 ps uncertainty | after the clock tree +10.0 ps at commit a845887; at global route +5.0 ps after hold repair (commit 54ec74f) | runs/cts-barred-cells.rst |
| registers on port paths | within 30 ps of the mean arrival | `clk` 22.1 ps (SS) and 22.5 ps (FF) off the port registers' own mean after the clock tree at commit a845887 (59.3 ps in run B) | runs/cts-barred-cells.rst |
| SRAM input hold (review finding R10) | no delay buffers on the 2,760 SRAM inputs | none after the clock tree at commit a845887 (SRAM clock lead 17.1 to 75.9 ps) | runs/cts-barred-cells.rst |
| shift mode at 100 MHz | met | not timed; SCAN PASS through all sixteen chains on the detailed placement of commit a845887 | tb/scan, runs/cts-barred-cells.rst |
| sustained rate, slowest port | at least 500 lookups per 1,000 cycles | 500 | bench `+test=workload` |
| one lookup alone | at most 15 cycles | 15 (seven bins on one slice) | bench `+test=latency` |
| starting utilization | 53% of the L | 53.0% of an L of 76,995 um2 in a 369.7 by 264.1 um box | runs/placement-first.rst |
| routability | detailed route converges | not converged: 42,308 violations after the first pass on the placement at 0.45 (47,568 at 0.65; 32,894 with global-route adjustments of 0.6 on M2 and 0.45 on M3), RTL 2ccfcf0; with the five gate families barred (RTL eb90df4) 20,668 at 80% of the first pass, against 27,710 at that point before; the pass was not finished | runs/route-density.rst, runs/route-adjust.rst, runs/route-pin-access.rst, runs/route-barred-cells.rst |
| SLVT share | at most 32% of cells | 12.0% on the legalized placement of commit a845887 | floorplan check, runs/cts-barred-cells.rst |
| signal layers | M1 to M7 | M2 to M7 at global route, zero overflow (commit a845887) | runs/route-barred-cells.rst |
| static IR drop | at most 3% per rail | not run | |
| instances | about 50,000 (estimate) | 89,796 cells after synthesis (RTL eb90df4, flow of commit a845887 with the five gate families barred) | runs/cts-barred-cells.rst |
| bench coverage | 90% of lines and branches | passed on RTL eb90df4 (`signoff run --only coverage`) | |
| mutants | 26 of 30, 14 of 20 in control logic | passed on RTL eb90df4, the four unreachable survivors in `lpm_merge` of runs/mutants-first.rst | |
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
- The flow's ECO stage (`flow/eco.tcl`, which reroutes after clearing the wires of any net whose pin the router
  cannot reach), final stage, GDS rule and the targets `make signoff` and `make final-checks` are written; none has run
  on a routed block.

## Open items

- Detailed routing does not converge. Three attempts on the RTL of commit 2ccfcf0: density 0.65 (47,568 violations
  after the first pass), density 0.45 (42,308, and about three hours a pass after that), and global-route adjustments
  of 0.6 on M2 and 0.45 on M3 (32,894, 22% fewer, at 106 ps more setup before repair). Two thirds of the violations
  are on M2, led by its end-of-line keep-out at the cells' pins. The fourth attempt, with the five worst gate families
  barred, counted 21% to 25% fewer at each point up to 80% of its first pass, which had not ended when the records
  were written (runs/route-barred-cells.rst). About 4,700 violations lie on no cell, many in the columns beside the SRAMs' pin
  edges. The router's DRC report holds 33,736 violations where its log counts 42,308; the cause is not known.
- Setup after the clock tree at commit a845887: -166.3 ps, from the input port `p3_req_valid` into the enable of port
  3's request gate, which is clocked 240 ps ahead of the reference register and has 156 ps inside the block; two hold
  buffers past the input buffer add 53 ps (runs/cts-barred-cells.rst). The enable follows the input port in the same
  cycle, the pattern that commits ac712f5 and eb90df4 removed from other gates; a load enable on the request registers
  would need an RTL change after freeze, with this report as its reason.
- The global-route stage has not run through on the frozen RTL. It stopped twice on scan hold buffer names taken by
  the clock-tree stage (fixed, runs/grt-scan-hold.rst), and then in legalization after repair, with signal 11 inside
  incremental global routing (runs/route-barred-cells.rst). The stage now starts incremental routing before the
  repairs, as the platform's flow does; that order has not run.
- With no routed block, the ECO round, fill, the GDS, the whole `signoff run` in both modes with its record
  (runs/signoff.csv), the pending rows of its misses, IR drop, the correlation of RC and slack and the hand-off views
  are not done.
- In run B of runs/cts-enables.rst (RTL eb90df4) setup after the clock tree was -45.5 ps, because hold repair
  puts buffers on input paths and one merge unit's response register was clocked 91 ps before the reference register.
- `flow/check_clock.tcl` judges port registers against their own mean arrival. signoff's help describes its clocks
  check as counting from the mean clock arrival at the registers, which the project's check does not compute yet.
- The logic of slices 2 and 3 is placed far from its SRAMs, and the window round the notch's inner corner is the most
  used part of the global route (87% of M2 and M3 at density 0.45).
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
