Closing run, clock tree
=======================

The closing run's database through detailed placement (:doc:`closing-first`, RTL 8b9771c) was built again from
synthesis on a new machine and gave the same placement, -1.3 ps and TNS -1.5 ps after detailed placement. Its clock
tree stage on the flow of commit 659fe67 ran to its end this time. It came out far worse than the second full pass's
tree on the older floorplan:

::

   clock trim clk gates pass 0: target 1035.0 ps, 140 of 298 gates, 90 buffers, 40.0 ps a buffer assumed
   clock trim clk pass 0: target 1035.0 ps, port target 1143.1 ps, 651 buffers, 40.0 ps a buffer assumed
   clock trim clk: 2181 buffers
   SRAM clock lead at the slow corner: 20 SRAMs, 36.1 to 218.1 ps, mean 106.0 ps
   [INFO RSZ-0032] Inserted 12012 hold buffers.
   worst slack max -409.5
   tns max -243493.7

Diagnosis
---------

A probe built the tree alone on the same placement and traced the clock paths of the earliest, the median and the
latest register. Three causes showed:

- The core clock pin stood on the north edge at the west corner, while the tree builder put the root at the centre
  of the registers' box, (182.6, 46.7 um), since the new floorplan keeps the logic of slices 2 and 3 along the south
  edge. The wire from the pin with three repeaters and a slew buffer reached the root's output at 355.7 ps, and the
  earliest register of the built tree arrived at 869.2 ps. On the second full pass's floorplan the root stood near
  the west column and the trim's target was 714 ps.
- The trim lifted the port registers to 40 ps before the latest port register, and the latest was
  ``u_regs.request_reg`` at 1,183.1 ps, behind a 150 um wire to the north-west corner. All 1,310 port registers,
  whose budgets count from the mean arrival, were lifted 108 ps over the trim's target of 1,035.0 ps, so input
  paths missed hold at FF and the hold repair put chains of buffers on the port nets (`p1_req_valid` through four
  hold buffers into a fanout of 42, -409.5 ps).
- The SRAM clock pins of the north row lie at the row's north end, about 90 um from the nearest row. The branch
  buffer's wire to the pin, with the pin's 25 fF, took 95 ps at SS and 70 ps at FF from the tree net's driver (146
  ps of slew at the pin). The tree's own delays at FF are about half those at SS, so no tree net near such an SRAM
  gave a lead of 60 ps at SS together with 30 ps at FF. Near ``u_slice_1.u_subbank_3`` the tree's own nets within
  100 um gave SS leads of 376 to 405 ps or of -115 to -153 ps. Only trim nets in front of single gates lay
  between, and the one nearest 60 ps at SS (72.8 ps) gave 15.2 ps at FF.

Fixes
-----

Commit ebc94da:

- ``clk`` moves to the south edge between ports 2 and 3 (placed at x 166.2 um), about 45 um below the tree's root.
  The floorplan check's pin item expects it there; it passes on the new placement and fails on the old one
  (``FAIL pin_sides 1 pins off their edge: clk``).
- Port registers are trimmed to the same target as the other registers, with no tolerance.
- Each SRAM clock branch may take up to eight BUFx4 delay buffers between its tree net and its branch buffer, so
  that an early net near the SRAM can give both leads; the pick weighs each buffer at the delays measured on the
  last pass (28.3 ps at SS and 14.5 ps at FF).

Results
-------

The builds are from synthesis on RTL 8b9771c (the last two columns on the same detailed placement); slack at SS on placement parasitics, hold the worst of SS and FF.

.. list-table::
   :header-rows: 1

   * - clock tree stage
     - flow 659fe67
     - flow ebc94da
     - flow 5199ad9
   * - trim target (85th percentile at SS)
     - 1,035.0 ps
     - 796.8 ps
     - 796.8 ps
   * - trim buffers, split buffers
     - 2,181, 123
     - 1,247, 74
     - 1,247, 74
   * - setup before repair
     - -357.8 ps, TNS -287,254 ps
     - -590.8 ps, TNS -195,299 ps
     - -545.2 ps, TNS -202,073 ps
   * - setup after repair
     - -409.5 ps, TNS -243,494 ps
     - -176.2 ps, TNS -34,131 ps
     - -168.6 ps, TNS -59,519 ps
   * - hold after repair, hold buffers
     - +8.4 ps, 12,012
     - +9.7 ps, 4,712
     - +9.3 ps, 4,764
   * - SRAM leads at SS
     - 36.1 to 218.1 ps
     - 21.5 to 102.5 ps, mean 60.6 ps
     - 50.5 to 112.3 ps, mean 89.5 ps
   * - SRAM leads at FF
     - -6.3 to 88.2 ps
     - -9.0 to 49.3 ps
     - 0.4 to 53.5 ps
   * - hold buffers on the 2,760 SRAM inputs
     - 79
     - 17
     - 1
   * - clk port registers, mean and latest at SS
     - 1,141.6 and 1,183.1 ps
     - 800.5 and 875.6 ps
     - 801.3 and 879.1 ps
   * - design area
     - 44,624 um2
     - 43,890 um2
     - 43,867 um2

Before repair the worst endpoints of the new tree are address inputs of ``u_slice_3.u_subbank_2`` (-590.8 ps)
behind nets that electrical repair had not yet buffered. After repair the worst paths start at
``table_request[138]_reg`` and end at the slices' queue heads (-176.2 ps), and ``p3_rsp_ready`` into
``u_merge_3.response_tag`` follows (-148.5 ps).

On the tree of commit ebc94da 17 SRAMs had less than the FF floor of 25 ps of lead and five were clocked after
their registers at FF (to -9.0 ps), which left 17 hold buffers on SRAM inputs (review finding R10). With a lead
of 60 ps at SS, the FF lead comes to about half the SS lead less 20 ps, because the branch wire's delay is about
the same at both corners. Commit 5199ad9 sets the SS target to 90 ps: every SRAM is clocked ahead of its
registers at FF and one SRAM input keeps a hold buffer, while TNS after repair grows from -34,131 to -59,519 ps
on the SRAM input paths. Eleven
SRAMs still lie under the FF floor of 25 ps (0.4 to 18.2 ps).

Still open after the stage: the port registers spread to 77.8 ps off their own mean at SS through a few late
registers that the trim cannot move earlier, and setup is 168.6 ps short, from ``table_request[138]_reg`` into
the slices' queue heads.

Global route
------------

The global route stage ran twice on these trees, each time started by hand on the clock tree database
(``openroad flow/grt.tcl`` in the build folder), and stopped both times before its repair. The route itself took
11 minutes and ended without overflow, with M2 at 40.1%, M3 at 42.9% and M4 at 38.9% of capacity::

   [INFO GRT-0303] Global routing runtime = 00:11:06

.. list-table::
   :header-rows: 1

   * - global route stage
     - on the tree of flow ebc94da
     - on the tree of flow 5199ad9
   * - setup before repair
     - -901.5 ps, TNS -244,078 ps
     - -921.9 ps, TNS -271,645 ps
   * - hold before repair
     - -246.5 ps
     - -353.2 ps
   * - SRAM leads at SS after the re-pick
     - 15.8 to 288.2 ps (one pass)
     - -25.3 to 133.0 ps
   * - end
     - ``EST-0104 inconsistent parasitics state`` in the second pick pass
     - ``EST-0104`` in ``repair_design`` after the pick

The first run's pick had destroyed the nets of delay buffers that other SRAMs' tree net lists still held, and its
new nets had no global route. Commit 5199ad9 left the branch nets out of the tree net lists and routed the new nets
incrementally, which stopped on ``GRT-0116`` (congestion in the incremental route). The flow now keeps the number
of delay buffers at global route and only moves the chain to its new tree net, so the pick makes no new nets. The
second run used that code: both passes of the pick completed, but the leads came out worse than on the tree
(``u_slice_3.u_subbank_2`` at -25.3 ps at SS and -233.0 ps at FF, so its chain now hangs on a net that is late at
FF), and ``repair_design`` then stopped on ``EST-0104``. The worst endpoints before repair are SRAM write-data
inputs of slice 3 (``u_slice_3.u_subbank_3.u_sram.u_memory/wd_in[107]``, -921.9 ps), against -168.6 ps after the
clock tree stage on placement parasitics.

The first two runs above stopped there. The third run completed the stage, as below.

Global route completed (flow 1bf203b)
-------------------------------------

The closing run was built again from synthesis into a new build folder through the clock tree stage (the
flow of commit fa200b1; the global route stage's changes below touch nothing that the tree stage runs), then the
global route stage ran by ``make grt`` with two fixes:

- The nets that the pick and its legalization touch are routed again (``global_route -end_incremental``, then
  ``-start_incremental``) before the estimate that measures the leads. Before, the leads were measured on the
  old wires of moved nets.
- A probe on the routed database reproduced ``EST-0104``: one disconnect and reconnect of an SRAM branch buffer's
  input, the incremental route and ``estimate_parasitics -global_routing`` left the net marked invalid, and
  ``repair_design`` stopped; a second run of the same probe with ``estimate_parasitics -placement`` before the
  global-route estimate repaired (385 buffers). The global-route estimate rebuilds every routed net's parasitics
  but does not clear the marks. The stage now makes the placement estimate and then the global-route estimate
  after the pick.

The tree stage's log of this build was overwritten by a restart that was stopped at once; its figures below
come from its reports and from lines read off the log before that.

.. list-table::
   :header-rows: 1

   * - closing run, RTL 8b9771c
     - clock tree stage (flow fa200b1)
     - global route, before repair
     - after the SRAM branch pick
     - end of the global route stage (flow 1bf203b)
   * - setup at SS
     - -203.0 ps, TNS -42,351.5 ps
     - -937.1 ps, TNS -234,584.2 ps
     -
     - -193.6 ps, TNS -36,297.6 ps
   * - hold, worst of SS and FF
     - +9.7 ps
     - -64.6 ps
     -
     - -8.2 ps (SRAM read data into ``slice_result[334]_reg``)
   * - SRAM leads at SS
     - 67.5 to 111.9 ps, mean 90.9 ps
     - 2.9 to 111.4 ps, mean 67.5 ps (the tree's pick, measured)
     - 59.1 to 130.4 ps, mean 90.5 ps
     - 49.9 to 153.0 ps, mean 95.2 ps
   * - SRAM leads at FF
     - 4.9 to 52.7 ps
     - -45.6 to 38.2 ps
     - -3.6 to 35.0 ps
     - -17.2 to 57.9 ps
   * - hold buffers on the 2,760 SRAM inputs
     - 2
     -
     -
     - 2
   * - clk port registers at SS: mean, latest, worst off the mean
     - 801.3, 878.4, 77.1 ps
     -
     -
     - 838.8, 916.1, 77.3 ps
   * - design area
     -
     -
     -
     - 44,101 um2
   * - slew or capacitance misses
     - 0
     -
     -
     - 25 (worst 588.6 ps against 320 at ``u_slice_3.g_queue[1].u_queue.head_valid_reg/D``)

The route took 8 minutes 48 seconds with no overflow: M2 40.1%, M3 43.0%, M4 38.7%, M5 22.7%, M6 22.6% and M7
3.0% of capacity; the 60 um window round the inner corner ran at 78.7% on M2 and 80.1% on M3. The stage's
repairs: 385 buffers on 221 nets for slew and capacitance, then setup repair from -323.0 to -227.6 ps (336
buffers removed, 1,356 cells resized, 371 buffers inserted), then 489 hold buffers at scan inputs and the general
hold repair.

Causes read off this run
~~~~~~~~~~~~~~~~~~~~~~~~

- Clock leaf nets route on the signal layers. The router gives the clock layers (M4 to M7) only to clock nets
  without a register or macro pin on them; a net with a sink takes any layer from M2. The SRAM branch's last net
  into ``u_slice_3.u_subbank_3`` ran 86 um on M3 up the channel to the clock pin, while the estimate of the tree
  stage takes every clock wire on M5. From the tree stage to the global route, the register mean at SS moved from
  about 801 to 849 ps and the SRAM clock pins up to 100 ps later, so the tree's pick of the SRAM branches does not
  hold at global route, and the stage picks again on the routes.
- The -937.1 ps before repair is a write-data net, not the clock: bit 112 of the table write data from
  ``place22126`` to the ``wd_in[112]`` pins of three south-row SRAMs (y 120.8 um, in the channels) and a buffer at
  y 46.6 um was routed with 318 guide boxes (217 um of box length on M3, 145 on M5, 91 on M7) across a span of
  about 80 by 90 um: 118 fF and 819 ps of wire delay, 2,460 ps of slew at the far buffer. The electrical repair on
  the routes buffers such nets (setup -323.0 ps after it).
- Setup paths carry hold buffers. After the tree stage the worst path, ``table_request[138]_reg`` into
  ``u_slice_0.g_queue[2].u_queue.head_subbank[1]_reg`` (-203.0 ps), runs through eleven hold buffers of about
  30 ps each. They serve hold at FF into registers that the tree clocks late: ``u_slice_1.compare_subbank[7]_reg``
  takes its clock at 585.6 ps at FF and 928.5 ps at SS, against a median of 407.9 and 799.3 ps over the 14,636
  registers. 289 registers lie more than 50 ps above the trim's target of 814.5 ps at SS. They hang on long tree
  wires: ``clkbuf_5_15_0_clk_regs`` at (51.9, 30.1 um) drives a wire to a long-wire buffer (``wire26626``) at
  (17.4, 194.3 um), which drives leaf buffers from x 3 to 144 um; the two stages take 121 and 83 ps at SS and 91
  and 61 ps at FF. The tree builder's lower levels sit near its root in the south-west, while these leaf
  clusters lie in the west column and the middle strip 150 to 200 um north. The trim can only delay early
  registers, so these stay late, and the hold repair, which may break setup, buffers the shared nets in front of
  them.

Open after this run: the tree's late branches in the west column and the middle strip, with the hold buffers that
they cause on setup paths; the SRAM leads' spread after the stage's repairs (49.9 to 153.0 ps at SS, -17.2 ps at
FF for ``u_slice_1.u_subbank_2``); the 25 electrical misses; setup -193.6 ps. The detailed route's first pass on
this database is recorded in :doc:`closing-route-first-pass`.

Late leaves re-hung (flows e025795 and 0a6bb2b)
-----------------------------------------------

The tree stage now hangs late leaf buffers and clock gates of the ungated tree on earlier tree nets before the
trim (``flow/rehang.tcl``, described in the plan's clocks section). A tree-only probe on the same placement, which
stopped after the trim and the split, judged it against the tree of flow fa200b1 (2 threads; arrivals at SS over
the 14,636 registers, target the 85th percentile after the trim):

.. list-table::
   :header-rows: 1

   * - tree-only probe
     - flow fa200b1
     - leaf buffers only
     - leaf buffers and gates (flow e025795)
   * - leaves and gates re-hung
     - 0
     - 15
     - 62
   * - registers more than 50 ps after the target
     - 281
     - 230
     - 12
   * - latest register at SS, 99th percentile
     - 925.4, 880.1 ps
     - 904.0, 879.0 ps
     - 905.6, 821.9 ps
   * - latest register at FF
     - 517.1 ps
     - 472.9 ps
     - 473.5 ps
   * - setup before the SRAM pick and repair
     - -173.9 ps, TNS -88,977 ps
     - -118.7 ps, TNS -76,707 ps
     - -136.5 ps, TNS -80,081 ps

The first stage run with it (flow e025795, 4 threads, 58 leaves and gates re-hung) picked four SRAM branches from
long tree nets that carry re-hung leaves: the pick read the arrival at the net's driver, while the branch started
at the far pin, and those SRAMs came out 38.4 to 59.1 ps after their registers at SS (-81.4 ps at FF). It was
stopped after the tree, and commit 0a6bb2b reads the arrival at the pin where the branch starts. The stage of flow
0a6bb2b then ran to its end:

.. list-table::
   :header-rows: 1

   * - clock tree stage, RTL 8b9771c
     - flow fa200b1
     - flow 0a6bb2b
   * - setup after repair
     - -203.0 ps, TNS -42,352 ps
     - -152.5 ps, TNS -41,093 ps
   * - hold after repair, hold buffers
     - +9.7 ps
     - +8.7 ps, 4,932, and 5,173 at scan inputs
   * - clk port registers at SS: mean, latest, worst off the mean
     - 801.3, 878.4, 77.1 ps
     - 798.2, 823.9, 25.7 ps (23.1 ps at FF)
   * - SRAM leads at SS
     - 67.5 to 111.9 ps
     - 78.2 to 132.7 ps, mean 97.1 ps
   * - SRAM leads at FF
     - 4.9 to 52.7 ps
     - 9.5 to 46.1 ps
   * - hold buffers on the 2,760 SRAM inputs
     - 2
     - 1
   * - trim and split buffers
     - not recorded
     - 1,153 and 79
   * - design area
     - not recorded
     - 43,922 um2

The port registers now lie within the 30 ps of the specification at both corners on placement parasitics. The
worst path after the stage starts at ``p2_req_valid`` and ends at ``u_merge_2.space_reg`` (-152.5 ps): after the
input buffer a single BUFx2 hold buffer drives all 30 loads of the port (29.6 fF, 106.5 ps). Hold repair runs with
setup violations allowed and after the setup repair, so nothing sizes such a buffer again. Then follow
``table_request[142]_reg`` into slice 2's queue heads (-140.3 ps) and ``p3_rsp_ready`` into
``u_merge_3.response_tag`` (-139.9 ps).

The global route stage on this tree (flow 0a6bb2b) routed in 13 minutes without overflow (M2 40.2%, M3 42.5%) and
stopped in its hold repair:

::

   worst slack max -766.9        (global route, before repair; TNS -261,296.8 ps, hold -221.2 ps)
   SRAM clock lead at the slow corner: 20 SRAMs, 71.5 to 227.3 ps, mean 105.1 ps
   [INFO RSZ-0038] Inserted 368 buffers in 221 nets.
   final |  309 | 2536 | 620 | 38 | 185 | +0.1% | -316.413 | -18187.7 | -94400.0 | 2705 | u_slice_3.g_queue\[1\].u_queue.head_valid_reg/D
   scan input hold pass 0: 290 SI pins under 5.0 ps, 540 buffers at 12.0 ps each
   scan input hold pass 1: 58 SI pins under 5.0 ps, 62 buffers at 11.1 ps each
   [INFO RSZ-0046] Found 617 endpoints with hold violations.
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (441, 77) usage=65535 limit=3400

The usage of 65,535 is a count that went below zero in the router's incremental update. It came in the general
hold repair, after the scan-input hold buffers had been made directly in the database inside the incremental
session. A probe of the same stage that routed the nets dirtied so far (``global_route -end_incremental``) right
after the scan-input hold buffers, before the general repair, stopped there with the same error at the same edge,
so the count goes wrong by the time the scan-input buffers are in, not in the general hold repair. The run of flow 1bf203b passed the same steps on the tree without re-hung leaves. Setup after the stage's
setup repair was -316.4 ps here against -227.6 ps there, although the tree stage ended 50.5 ps better: the re-pick
at global route put ``u_slice_3.u_subbank_3`` 227.3 ps ahead of its registers at SS (94.5 ps at FF), and the
worst endpoints before repair were SRAM address inputs of slice 3. The re-pick keeps each branch's number of delay
buffers from the tree, so an SRAM whose lead moves by more than a buffer's delay at global route cannot be brought
back.

Open after this run: the global route stage of the current flow does not complete (``GRT-0229`` in hold repair);
the re-pick's range at global route; the hold buffer that drives a whole port fanout after the tree stage.
