# lpm: IPv6 longest-prefix-match unit

`lpm` is the shared IPv6 longest-prefix-match unit of a switch ASIC. Four pipe ports each send a 128-bit destination
key and get back, in request order, the length and 16-bit next-hop index of the longest stored prefix that matches.
Prefixes up to /16 sit in a sixteen-entry ternary table in flip-flops. Longer ones fall into seven bins, are hashed by
CRC-32C into sixteen bucket SRAMs on four slices, and a presence filter per port picks the bins to probe. It is one
flat block on ASAP7 with a 1.0 GHz core clock, a 100 MHz register ring and twenty fakeram_256x128 macros, built by the
project's own Yosys and OpenROAD Tcl flow.

![placed block, cells coloured by unit](runs/cts-first-placement.png)

The placed block under its clock tree, with cells coloured by unit (runs/cts-first.rst): ports and hashes dark blue,
merge units orange, slices 0 and 1 dark green, slices 2 and 3 light green, ternary table purple. The notch is at the
north-east.

**Not signed off.** The RTL, testbench and the flow through detailed placement are complete, and the CI checks pass
on them. The clock tree stage runs but leaves setup, hold and port-skew misses (runs/cts-first.rst). Routing, GDS, the
hand-off views and the whole sign-off run are not done yet.

## Targets and results

Figures come from the runs named, on the RTL of commit 2ccfcf0 unless the run record says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | -3.9 ps after detailed placement, ideal clocks; -102.6 ps after the clock tree, on input-port paths | runs/ci-supply.rst, runs/cts-first.rst |
| hold at SS and FF | 8 ps uncertainty | -148.7 ps after the clock tree, on scan inputs between gated branches | runs/cts-first.rst |
| registers on port paths | within 30 ps of the mean arrival (sign-off's ASAP7 bar) | up to 166 ps off the mean at SS | runs/cts-first.rst |
| SRAM input hold (review finding R10) | no delay buffers on the 2,760 SRAM inputs | 8 hold buffers | runs/cts-first.rst |
| shift mode at 100 MHz | met | not run | |
| sustained rate, slowest port | at least 500 lookups per 1,000 cycles | 500 | bench `+test=workload` |
| one lookup alone | at most 15 cycles | 15 (seven bins on one slice) | bench `+test=latency` |
| starting utilization | 53% of the L | 53.0% of an L of 76,995 um2 in a 369.7 by 264.1 um box | runs/placement-first.rst |
| SLVT share | at most 32% of cells | 9.2% after placement | runs/placement-first.rst |
| signal layers | M1 to M7 | set in the flow; not routed yet | |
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
- Flow through detailed placement with the floorplan check, `signoff run --early` on the placed database, the scan
  shift simulation (tb/scan, SCAN PASS on all sixteen chains of the placed block) and the four-state check
  (tb/xcheck).

## Open items

- The clock tree: gated branches arrive up to 220 ps apart, which leaves scan-input hold misses, input-port setup
  misses and port-register skew far above sign-off's bar. Stitching chains within one gate's registers and a finer
  balance of the gated branches are the next steps.
- Global and detailed routing, fill, GDS and the hand-off views.
- The whole `signoff run` in both modes, coverage, gate-level simulation, equivalence, crossings, IR drop, DRC and
  LVS.
- RC and slack correlation and the stage margins.
- The scan shift simulation through every chain.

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

    make flow          # synthesis to detailed placement in build/flow
    make check         # floorplan and scan targets on the placed database
    make -f tb/bench.mk bench    # the twelve bench runs on Verilator

`build/` is a scratch folder; every result is rebuilt from the committed files.

## Tools

Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, as installed on the build machine. Sign-off is the installed `signoff`
command, and only its SIGNOFF PASS counts as signed off.

## Test command

    bash .ci/run

It installs the Debian packages that it needs, then runs `make ci`: the lock, design, bench and mutant checks of
`signoff`, the flow through global placement with its checks in both modes, `signoff run --early` on the placed
database, and the floorplan check.
