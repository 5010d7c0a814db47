Runs
====

Every run of the physical flow that decided something has a record here. Slack is at the slow corner
(SS, 0.63 V, 100 C) in the functional mode with 30 ps of setup uncertainty, and hold is the worst of
both corners with 8 ps. Figures before routing use placement or global-route parasitics, and rest on
the SRAM's typical-only model with a 10% derate, so they are estimates. Area is OpenROAD's design
area, which counts the twenty SRAMs (28,090 um2) with the standard cells. Rows up to
:doc:`route-first-pass` called it the standard cell area without the macros, which was wrong.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - :doc:`placement-first`, first snapshot
     - not recorded
     - detailed placement
     - -0.8
     - -0.8
     - not run
     - not run
     - not run
     - 41,849
   * - :doc:`placement-first`, second snapshot
     - not recorded
     - detailed placement
     - +3.4
     - 0
     - not run
     - not run
     - not run
     - 41,267
   * - :doc:`ci-supply`
     - 2ccfcf0
     - detailed placement, CI checks
     - -3.9
     - -13
     - not run
     - not run
     - not run
     - 41,257
   * - :doc:`cts-first`
     - 2ccfcf0
     - clock tree
     - -102.6
     - -2,683
     - -148.7 (scan inputs; +10.0 without them)
     - not converged (probe stopped)
     - not run
     - 42,131
   * - :doc:`cts-trim`
     - 2ccfcf0
     - clock tree with trim and scan order
     - -54.1
     - -1,297
     - +5.0
     - not run
     - not run
     - 42,550
   * - :doc:`grt-first`
     - 2ccfcf0
     - global route
     - -139.7
     - -3,238
     - -3.7
     - 0
     - not run
     - 42,669
   * - :doc:`route-first`
     - 2ccfcf0
     - detailed route, stopped in its second pass
     - not read
     - not read
     - not read
     - 0
     - 47,568 after the first pass
     - 42,669
   * - :doc:`cts-density`
     - 2ccfcf0
     - clock tree at density 0.45
     - -131.8
     - -2,456
     - +9.9
     - not run
     - not run
     - 42,745
   * - :doc:`route-density`
     - 2ccfcf0
     - global route; detailed route stopped in its second pass
     - -156.4 (global route)
     - -3,311 (global route)
     - +4.5 (global route)
     - 0
     - 42,308 after the first pass
     - 42,783
   * - :doc:`cts-gate-trim`
     - 2ccfcf0
     - clock tree trim, before repair (4 threads)
     - -165.3 (was -210.3)
     - -18,514 (was -20,273)
     - -74.4 before hold repair
     - not run
     - not run
     - not recorded
   * - :doc:`cts-enables`, run A
     - ac712f5
     - clock tree (4 threads)
     - -142.8
     - -3,086
     - -79.3
     - not run
     - not run
     - 42,829
   * - :doc:`cts-enables`, run B
     - eb90df4
     - clock tree (4 threads)
     - -45.5
     - -1,816
     - +8.5
     - not run
     - not run
     - 43,332
   * - :doc:`route-adjust`
     - 2ccfcf0
     - global route and the first pass of detailed route, adjustments 0.6 on M2 and 0.45 on M3
     - not read
     - not read
     - not read
     - 0
     - 32,894 after the first pass
     - not recorded
   * - :doc:`route-pin-access`
     - 2ccfcf0
     - first pass of detailed route alone, violations counted by cell
     - not read
     - not read
     - not read
     - 0
     - 42,308 after the first pass (33,736 in the report)
     - 42,783
   * - :doc:`scan-ends`
     - eb90df4
     - detailed placement (trial with SDFHx2, stopped at the clock tree)
     - -210.5 (scan output)
     - -440.5
     - not run
     - not run
     - not run
     - not recorded
   * - :doc:`grt-scan-hold`
     - eb90df4
     - global route, stopped in hold repair
     - -28.9 (after setup repair)
     - -286.0
     - not read
     - not read
     - not run
     - not recorded
   * - :doc:`cts-barred-cells`
     - eb90df4
     - clock tree (4 threads), five gate families barred, new chain ends
     - -166.3
     - -566.4
     - +10.0
     - not run
     - not run
     - 43,543
   * - :doc:`route-barred-cells`
     - eb90df4
     - global route (stopped in legalization after repair) and the first pass of detailed route (not ended at 80%)
     - -128.7 (global route, after repair)
     - -753.3 (after setup repair)
     - +5.0 (after hold repair)
     - 0
     - 20,668 at 80% of the first pass (27,710 in route-density)
     - not recorded
   * - :doc:`grt-scan-hold`, platform's order
     - eb90df4
     - global route with repair (4 threads)
     - -129.8
     - -881.7
     - +4.3
     - 0
     - not run
     - 43,582
   * - :doc:`route-first-pass`
     - eb90df4
     - first pass of detailed route (8 threads), stopped at fill (DPL-0050), no database
     - not read
     - not read
     - not read
     - 0
     - 33,505 after the first pass
     - not recorded
   * - :doc:`port-request-gate`
     - 21345dd
     - global route with repair (4 threads)
     - -79.3 (-71.3 after the clock tree)
     - -989.6
     - +1.8
     - 0
     - not run
     - 43,782
   * - :doc:`cts-sram-branch`
     - 21345dd
     - clock tree (4 threads), SRAM branch buffers at the tree
     - -71.3
     - -2,063.4
     - +9.0
     - not run
     - not run
     - 43,720
   * - :doc:`route-first-pass`, second run
     - 21345dd
     - route stage, first pass of detailed route (8 threads), filled
     - not read
     - not read
     - not read
     - 0
     - 33,691 after the first pass (31,427 in the report)
     - 43,782
   * - :doc:`first-full-pass`
     - 21345dd
     - final stage and GDS on the route of :doc:`route-first-pass` (flow 2a906c8), extracted
     - -59.3
     - -2,873.4
     - -8.6
     - 0
     - 33,691 after the first pass; signoff: 80,365 LEF rule violations in the wires, 46,533 DRC markers in 206 of 1,026 windows
     - 43,782
   * - :doc:`first-full-pass`, patches kept
     - 21345dd
     - final stage of commit b02dd29 on the same route, GDS, signoff drc and lvs only
     - not read
     - not read
     - not read
     - 0
     - signoff: 710 DRC markers in 206 of 1,026 windows, 2,471 shorts in the GDS
     - 43,782
   * - :doc:`second-full-pass`
     - 21345dd
     - global route (flow 8dfde50, 4 threads); detailed route stopped at 50% for memory
     - -136.7
     - -229.1
     - +3.5
     - 0
     - not run
     - 43,773
   * - :doc:`second-full-pass`, third run
     - 21345dd
     - global route (flow 6b3dedd, 4 threads)
     - -126.7
     - -19,616.3
     - -50.7
     - 0
     - not run
     - 43,791
   * - :doc:`first-pass-clocks`
     - 21345dd
     - clock tree with the split of long clock nets, through the trim (no SRAM branch or repair), on the detailed placement of :doc:`first-full-pass`
     - -116.8 (before repair)
     - not read
     - not read
     - not run
     - not run
     - not read
   * - :doc:`ir-grid`
     - 21345dd
     - power grid of commit a985a3c rebuilt on the first full pass's clock-tree database, IR drop estimates only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - :doc:`route-map`
     - 21345dd
     - the first full pass's route and global route, mapped by region; two floorplan trials stopped after global placement (flow 56588f4)
     - -367.6 and -442.2 (the trials, after global placement)
     - -48,919 and -53,707
     - not run
     - not run
     - 31,427 in the router's report (first full pass)
     - not read
   * - :doc:`rc-table`
     - 21345dd
     - fit of R and C per layer to the first full pass's extraction
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - :doc:`closing-first`
     - 8b9771c
     - detailed placement (flow 13cb065)
     - -1.3
     - -1.5
     - not run
     - not run
     - not run
     - 42,279
   * - :doc:`closing-cts`, flow 659fe67
     - 8b9771c
     - clock tree
     - -409.5
     - -243,494
     - +8.4
     - not run
     - not run
     - 44,624
   * - :doc:`closing-cts`, flow ebc94da
     - 8b9771c
     - clock tree
     - -176.2
     - -34,131
     - +9.7
     - not run
     - not run
     - 43,890
   * - :doc:`closing-cts`, flow 5199ad9
     - 8b9771c
     - clock tree
     - -168.6
     - -59,519
     - +9.3
     - not run
     - not run
     - 43,867
   * - :doc:`closing-cts`, flow fa200b1
     - 8b9771c
     - clock tree
     - -203.0
     - -42,352
     - +9.7
     - not run
     - not run
     - not recorded
   * - :doc:`closing-cts`, flow 1bf203b
     - 8b9771c
     - global route
     - -193.6
     - -36,298
     - -8.2
     - 0
     - not run
     - 44,101
   * - :doc:`closing-route-first-pass`, flow 1bf203b
     - 8b9771c
     - detailed route, first pass
     - -193.6 (global route)
     - -36,298 (global route)
     - -8.2 (global route)
     - 0
     - 42,219
     - 44,101
   * - :doc:`closing-cts`, flow 0a6bb2b
     - 8b9771c
     - clock tree
     - -152.5
     - -41,093
     - +8.7
     - not run
     - not run
     - 43,922
   * - :doc:`closing-cts`, flow 0a6bb2b
     - 8b9771c
     - global route, stopped in hold repair (``GRT-0229``)
     - -316.4 (after setup repair)
     - -94,400 (after setup repair)
     - not reached
     - 0
     - not run
     - not recorded
   * - :doc:`closing-route-end`, global route of flow 1bf203b
     - 8b9771c
     - detailed route to its end, extraction (no ECO round)
     - -204.9 (extracted)
     - -90,733 (extracted)
     - -26.6 (extracted)
     - 0
     - 0 (router, after eight passes)
     - 44,101
   * - :doc:`closing-timing-probes`, probe on the tree of flow 0a6bb2b, non-default rules off
     - 8b9771c
     - global route
     - -146.7
     - -30,849
     - -3.1
     - 0
     - not run
     - 43,980
   * - :doc:`closing-timing-probes`, flow a937f2d
     - 8b9771c
     - clock tree
     - -79.0 (-92.0 read again)
     - -4,587
     - +10.0
     - not run
     - not run
     - 43,969
   * - :doc:`closing-timing-probes`, flow a937f2d
     - 8b9771c
     - global route, stopped in the second setup repair (``GRT-0228``)
     - -143.2 (after the first setup repair)
     - -16,414 (after the first setup repair)
     - not reached
     - 0
     - not run
     - not recorded
   * - :doc:`closing-timing-probes`, flow 7dd6dcb
     - 8b9771c
     - clock tree
     - -77.0 (-98.8 read again)
     - -6,274
     - +8.7
     - not run
     - not run
     - not recorded
   * - :doc:`closing-timing-probes`, flow 7dd6dcb
     - 8b9771c
     - global route, stopped in the first setup repair (``GRT-0229``)
     - -150.1 (before repair)
     - -63,355 (before repair)
     - -47.4 (before repair)
     - 0
     - not run
     - not recorded
   * - :doc:`closing-timing-probes`, probe of the tree stage of commit 4c7e07e with one tree
     - 8b9771c
     - clock tree
     - -38.1
     - -952
     - +9.6
     - not run
     - not run
     - 44,021
   * - :doc:`closing-timing-probes`, probe of the global route stage of commit 4c7e07e on the tree of flow 7dd6dcb
     - 8b9771c
     - global route
     - -67.4
     - -17,341
     - -0.6
     - 0
     - not run
     - 44,007
   * - :doc:`closing-timing-probes`, flow 739ad32
     - 8b9771c
     - clock tree
     - -38.1
     - -952
     - +9.6
     - not run
     - not run
     - 44,021
   * - :doc:`closing-timing-probes`, flow 739ad32
     - 8b9771c
     - global route
     - -15.5
     - -288
     - +3.3
     - 0
     - not run
     - 44,060
   * - :doc:`closing-eco-probes`, the ECO round of commit 1fde3e8 on the route of flow 1bf203b's global route, without its detailed route
     - 8b9771c
     - ECO repairs on extracted parasitics
     - -192.0
     - -7,019
     - +0.1
     - not run
     - not run
     - 44,153
   * - :doc:`closing-routed`, route of flow 739ad32's global route, extracted before the ECO round
     - 8b9771c
     - detailed route, converged (0 violations)
     - -164.9
     - -42,284
     - -109.0
     - 0
     - not run
     - 44,060
   * - :doc:`closing-routed`, ECO round and final stage of commit 1fde3e8
     - 8b9771c
     - final, routed and extracted
     - -127.1
     - -31,449
     - -14.8
     - 0
     - signoff: nothing beyond stock classes (206 of 1,026 windows); LVS 0 shorts, 0 opens
     - 44,144
   * - :doc:`closing-routed`, signoff checks in six groups on that final database
     - 8b9771c
     - sign-off checks (partial runs)
     - -127.05
     - -32,650
     - -14.8
     - 0
     - as above
     - not recorded
   * - :doc:`closing-routed`, next build, RC table of flow 1bf203b's route, margins 40 ps, re-hang without a cap
     - 8b9771c
     - clock tree
     - -33.7
     - -1,398
     - +10.0
     - not run
     - not run
     - 44,210
   * - :doc:`closing-routed`, next build with the re-hang cap and a 20% slew margin at global route
     - 8b9771c
     - global route
     - -112.3
     - -1,282
     - +3.5
     - 0
     - not run
     - 44,395
   * - :doc:`closing-routed`, next build with the table fitted on the closing run, margins 45 ps and the re-hang cap
     - 8b9771c
     - global route
     - -101.6
     - -4,482
     - -0.1
     - 0
     - not run
     - 44,324
   * - :doc:`closing-cts-gates`, probe: clock gates sized and their input nets split on the closing run's tree
     - 8b9771c
     - clock tree (probe)
     - -63.3
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
   * - :doc:`closing-sized`, the closing run: clock gates sized, margins 40 ps, two ECO rounds (flow 56b56fa)
     - 8b9771c
     - final, whole sign-off run
     - -119.9
     - -6,273
     - -0.3
     - 0
     - route 0 violations in seven passes; second ECO round 0
     - 43,924
   * - :doc:`closing-skew`, the closing run: useful skew in both ECO rounds, on the second closing build's route
       (flow ba3ede2)
     - 8b9771c
     - final, whole sign-off run
     - -45.1
     - -1,305
     - -0.9
     - 0
     - first ECO round 356 violations left after three route attempts; second ECO round 0
     - 43,960
   * - :doc:`closing-clock-slew`, fourth closing build from an empty folder: clock slew repair in both ECO rounds
       (flows 6d85e08 and 5436390); SRAM leads broken by the first round's delay buffers, not a sign-off candidate
     - 8b9771c
     - final, timing checks of signoff only
     - -71.6
     - -2,726
     - -42.1
     - 0
     - first ECO round 218 violations left after two route attempts; second ECO round 0
     - 44,014
   * - :doc:`closing-margins`, fifth closing build from an empty folder: placement margin 275 ps, tree 30 ps, global
       route 35 ps, margins and slack correlation read by name (flow 0b03d51); built to the route, first ECO round
       stopped on DRT-1231
     - 8b9771c
     - route, extracted before the ECO rounds
     - -145.5
     - -8,290
     - -50.3
     - 0
     - route 0 violations in seven passes
     - not read
   * - :doc:`closing-eco-route`, fifth closing build's ECO rounds with every scan-enable net routed again (flow
       752bc87 from the route of flow 0b03d51); the second round moved the SDC's reference register for the port
       budgets
     - 8b9771c
     - final, signoff's slack and electrical checks
     - -188.9
     - -32,698
     - -26.8
     - 0
     - both ECO rounds 0 violations in one attempt each
     - 44,135
   * - :doc:`closing-eco-route`, the closing run: the fifth closing build's ECO rounds again with the SDC's
       reference register held (flow edcd9f1 from the route of flow 0b03d51)
     - 8b9771c
     - final, whole sign-off run
     - -33.7
     - -895
     - -28.4
     - 0
     - both ECO rounds 0 violations in one attempt each; signoff's DRC passes
     - 43,993
