Closing run, probes of the global route stage and of setup after the tree
=========================================================================

Each probe below ran by hand on a copy of a stage database of the closing run (RTL 8b9771c) with the flow
scripts of the commit named, in a folder of its own, on 3 or 4 threads beside the detailed route of
:doc:`closing-route-end`. Slack is at SS, hold the worst of SS and FF, on the parasitics named.

Non-default rules and ``GRT-0229``
----------------------------------

The global route stage of flow 0a6bb2b stopped in its hold repair on ``GRT-0229`` (a usage count of 65,535 at
gcell 441, 77, :doc:`closing-cts`). The tree builder gives 650 upper tree nets a non-default rule of double
spacing; among them the root's delay chains, whose buffers stand in a line along the south rows at y 46.7 um,
next to that gcell (``delaynet_43_clk`` to ``delaynet_54_clk`` between x 236.9 and 262.9 um). The probe ran the
stage's script (flow 0a6bb2b) on the same tree database with the rules taken off every net before the first
global route:

.. list-table::
   :header-rows: 1

   * - figure
     - with the rules (flow 0a6bb2b)
     - rules taken off (probe)
   * - first global route
     - 13 min 18 s, 36 extra iterations
     - 2 min 28 s, 6 extra iterations, no overflow
   * - setup before repair
     - -766.9 ps, TNS -261,297 ps
     - -179.6 ps, TNS -132,767 ps
   * - hold before repair
     - -221.2 ps
     - -38.6 ps
   * - setup after setup repair
     - -316.4 ps
     - -83.1 ps
   * - hold repair and incremental route
     - stopped on ``GRT-0229``
     - completed: 59 scan-input and 162 other hold buffers
   * - after the stage
     - not reached
     - setup -146.7 ps, TNS -30,849 ps, hold -3.1 ps; 5 electrical misses; 43,980 um2
   * - ``clk`` port registers off their mean, SS / FF
     - not reached
     - 25.4 / 22.5 ps
   * - SRAM lead at SS after the re-pick
     - 71.5 to 227.3 ps
     - 41.6 to 192.4 ps (``u_slice_3.u_subbank_0`` -22.8 ps at FF); 1 hold buffer on SRAM inputs
   * - whole stage
     - not reached
     - 25 min 16 s, 4.8 GB peak

The stage now takes the rules off before routing (commit a937f2d). The setup repair's -83.1 ps fell to
-146.7 ps in the hold repair that followed, as after the tree (next section). Taking the rules off did not end
the router's count errors, though (last section).

Setup repair after hold repair
------------------------------

The tree stage of flow 0a6bb2b reached -63.4 ps (TNS -17,130 ps) in its setup repair; the hold repair that
followed, which may break setup, put in 4,932 buffers and 5,173 at scan inputs, and the stage ended at -152.5 ps
(TNS -41,093 ps). The worst path then ran through one BUFx2 hold buffer that drove all 30 loads of
``p2_req_valid`` (106.5 ps). The probe loaded the stage's database (read again, it times at -165.6 ps, TNS
-45,483 ps, hold +8.7 ps) and repaired setup once more, then hold without leave to break setup:

::

   second setup repair     -91.4 ps   TNS -5,068.9 ps   hold -17.8 ps (80 endpoints)
   hold repair, no setup   -91.3 ps   TNS -5,588.7 ps   hold +10.0 ps (68 buffers)

The probe took 15 min 37 s and 2.6 GB. The tree, global route and ECO stages now repair setup, hold, setup and
hold in that order, the last hold repair without leave to break setup (commit a937f2d).

Clock-path derates on a tree that parts at the port
---------------------------------------------------

After that second repair the worst paths still lose about 100 ps to their clocks. ``p3_rsp_ready`` into
``u_merge_3.response_tag[4]_reg`` (-91.3 ps) counts its input delay from a register clocked at 819.2 ps on the
late clock path, and captures at 704.1 ps on the early one; read without derates, that register's clock pin
arrives at 795.0 ps. ``table_request[142]_reg`` into ``u_slice_2.g_queue[3].u_queue.head_row[4]_reg`` shows a
clock reconvergence pessimism of 0.0 ps: the two clock paths part at the ``clk`` port. The tree builder makes
two trees there (its log: "Clock net clk for macros has 298 sinks", "clk_regs for registers has 1640 sinks").
One, through ``clkbuf_0_clk`` at (183.1, 47.0 um), feeds the 298 clock gates, which it treats as macros, and runs
along the south rows with delay chains on each quarter (``delaybuf_43`` to ``_47``, ``_17`` to ``_20``, ``_133``
to ``_137``, ``_103`` to ``_105``). The other feeds the 1,640 registers without a gate through twelve BUFx12 delay buffers
(``delaybuf_145`` to ``_156``, 108 to 339 ps at SS) that match its latency to the first. No path between a
gated register and an ungated one, or from a port to an ungated register, has any clock path in common, so the
specification's 5% derate, early and late, falls on about 800 ps of insertion on each side.

On the same database, with the derates taken off the clock paths alone (data paths kept at 5%):

::

   derates on clock paths        -165.6 ps   TNS -45,483.3 ps   hold +8.7 ps
   no derate on clock paths      -89.3 ps    TNS -2,997.1 ps    hold +13.7 ps

The derate on the clock paths therefore costs 76.3 ps of the worst slack and 93% of the total negative
slack after the tree stage. The derate is the specification's and stays; what the flow can change is the tree:
a trunk that the gated and ungated registers of one region share down to the region, and less insertion below
the part they share. This is the next change to the tree stage; it is not made yet.

One tree for gates and registers (probe)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``-no_insertion_delay`` the tree builder makes one tree of the 298 gates and 1,640 registers on ``clk``
("Clock net clk has 1938 sinks"). A probe built the tree alone on the closing run's placement with it (the tree
stage of commit 7dd6dcb up to the split, without SRAM branches or repair), against the same probe without it
(the tree of flow 0a6bb2b); both read again from their databases:

.. list-table::
   :header-rows: 1

   * - figure
     - two trees (flow 0a6bb2b)
     - one tree (probe)
   * - trim target at SS
     - 795.4 ps
     - 706.6 ps
   * - trim buffers, split buffers
     - 1,123, 88
     - 5,040, 327
   * - registers more than 50 ps after the target
     - 12
     - 354
   * - ``clk`` port registers off their mean, SS / FF
     - 29.1 / 49.3 ps
     - 15.9 / 21.9 ps
   * - setup before repair
     - -136.5 ps, TNS -84,305 ps
     - -161.2 ps, TNS -48,226 ps
   * - the same without derates on clock paths
     - -97.9 ps, TNS -9,043 ps
     - -127.0 ps, TNS -7,512 ps
   * - hold before repair
     - -151.7 ps
     - -123.0 ps

One tree takes 89 ps off the insertion and 43% off the total negative slack before repair, and the clock-path
derate costs 34.2 ps of the worst slack against 38.6. But the gates' branches now come out late against the
registers hung straight on the tree, so the trim adds 3,900 more buffers and 354 registers stay late, among them
the worst path's.

The whole tree stage with one tree (the tree stage of commit 4c7e07e with ``-no_insertion_delay``, 32 min 11 s,
3.6 GB), against the same stage with two trees (flow 7dd6dcb, below):

.. list-table::
   :header-rows: 1

   * - figure
     - two trees (flow 7dd6dcb)
     - one tree (probe)
   * - setup after the stage
     - -77.0 ps, TNS -6,274 ps
     - -38.1 ps, TNS -952 ps (``u_merge_3.response_next_hop[3]_reg``)
   * - hold after the stage
     - +8.7 ps
     - +9.6 ps
   * - hold buffers (scan inputs in the first pass, other)
     - 4,888 and 5,238
     - 4,362 and 2,647
   * - ``clk`` port registers off their mean, SS / FF
     - 25.7 / 23.1 ps (mean 798.2 ps at SS)
     - 17.8 / 25.8 ps (mean 682.1 ps at SS)
   * - SRAM lead at SS
     - 78.2 to 130.9 ps
     - 79.2 to 113.8 ps
   * - hold buffers on the 2,760 SRAM inputs
     - 1
     - 9
   * - electrical misses
     - 86
     - 0
   * - design area
     - 43,969 um2
     - 44,021 um2

The stage now builds one tree (commit 739ad32). Its nine hold buffers on SRAM inputs go against review finding
R10, which wants none; they are listed as a miss until the closing run counts them again at each stage.

SRAM branch pick at global route
--------------------------------

The re-pick at global route estimates an SRAM's lead on a candidate tree net with the branch delay measured where
the branch stands, although a move also moves the branch buffer and its wire; and it keeps the branch's number of
delay buffers, so its second pass cannot mend a wrong move.

A first probe added a linear wire delay of 0.65 ps/um for the change of wire length (the pick of commit d1fb9a3
with that term, two passes on placement parasitics on the tree database of flow 0a6bb2b). It raised the least FF
lead from 9.5 to 22.6 ps, but moved ``u_slice_3.u_subbank_3``, whose branch buffer stood 173 um from its clock
pin, to a trunk net 150 um away, where its branch took 274.0 ps at SS against 146 ps estimated, and its lead rose
to 269.2 ps. A linear term does not model a BUFx12 that drives 150 um of wire, so it was not kept.

The pick at global route now looks only at tree nets whose nearest pin lies within 20 um of the branch buffer's
own distance from the clock pin, where the measured delay still holds (commit 7dd6dcb). A probe of the global
route stage with it, on the tree database of flow a937f2d:

.. list-table::
   :header-rows: 1

   * - figure
     - flow a937f2d
     - with the window (probe)
   * - SRAM lead at SS after the re-pick
     - 69.7 to 286.7 ps (``u_slice_3.u_subbank_3``)
     - 52.2 to 133.7 ps, mean 95.6 ps
   * - setup after the first setup repair
     - -143.2 ps, TNS -16,414 ps (``u_slice_3.u_subbank_3`` write data)
     - -71.3 ps, TNS -4,263 ps (``u_merge_3.head[2]_reg``)

The probe then stopped in its scan-input hold repair on a slip of its own (the loop over the scan flops reused the
name of the hold buffer's cell), which was mended before commit 7dd6dcb; a check of the mended repair on the same
database put in 1,878 buffers at 16 ps of margin through the resizer, with no error.

Global route stage of flow a937f2d
----------------------------------

``make grt`` at commit a937f2d (non-default rules off, setup and hold repaired twice) rebuilt the tree and global
route stages on the closing run's detailed placement. The tree stage ended at -79.0 ps (TNS -4,587 ps), hold
+10.0 ps, against -152.5 ps (TNS -41,093 ps) at flow 0a6bb2b on the same tree; its second setup repair reached
-77.4 ps and its last hold repair added 21 buffers. Port registers and SRAM leads are those of flow 0a6bb2b (the
tree is the same): ``clk`` 25.7 ps off the mean at SS and 23.1 at FF, SRAM leads 78.2 to 132.7 ps at SS; 16
electrical misses, the worst ``clkbuf_leaf_107_clk_regs/A`` at 618.9 ps of slew, a leaf buffer that the re-hang
hung on the root's delay chain at the south rows through one long wire. Read again, the same database times at
-92.0 ps: the SDC picks its port budgets' reference register when it is read, and the stage had read it before
the re-hang, trim, split and SRAM branches. The stage now reads it again before repair (commit 7dd6dcb).

The global route stage routed in 2 min 29 s without overflow and read -139.6 ps before repair (hold -39.5 ps). The
re-pick put ``u_slice_3.u_subbank_3`` 286.7 ps ahead at SS, and the first setup repair ended at -143.2 ps on its
write data. After the scan-input and general hold repairs (48 and 45 buffers), the second setup repair stopped on
``GRT-0228`` (a horizontal usage count of 65,535 at 450, 195): a count below zero again, now without the
non-default rules, in the first incremental update after hold buffers made directly in the database. The scan-input
hold buffers now go in through the resizer (commit 7dd6dcb), as every other repair's buffers do.

Global route stage of flow 7dd6dcb
----------------------------------

``make grt`` at commit 7dd6dcb rebuilt the tree stage (the SDC read again before repair, scan-input hold buffers
through the resizer): -77.0 ps, TNS -6,274 ps, hold +8.7 ps, the same tree as before. Read again, its database
times at -98.8 ps: the SDC's pick of the port budgets' reference register moved from a register on the
``delaybuf_95`` to ``_102`` branch to ``u_merge_0.g_entry[2].entry_outcome[0]_reg`` at 819.2 ps on the late clock
path. Registers whose midway latency lies at the mean differ in their late arrival, from which the input delays
start, so the port paths' slack moves by about 20 ps with the pick; reading the SDC again did not remove that.
The global route stage's re-pick held the SRAM leads at 71.0 to 141.7 ps (the window), and its first setup repair
stopped on ``GRT-0229`` (65,535 at 334, 53), before any hold buffer was in.

Nested incremental route sessions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

So the count errors did not come from the script's own database edits. The resizer's commands (``repair_design``,
``repair_timing``, ``insert_buffer``) open an incremental global route session of their own whenever the
parasitics come from the global route (the ``IncrementalParasiticsGuard`` in the resizer's source) and close it
when they end; the stage script had opened one of its own around all its repairs, as the comment on it said,
"as in the platform's own flow". The nested sessions are the likely cause of the counts below zero, which came
on different gcells in different runs and, in flow 7dd6dcb, in the first repair that removed buffers. The stage
now opens its own sessions only around its direct database edits (the SRAM branch pick) and the legalizations,
the scan-input hold repair's included (commit 4c7e07e).

A probe of the global route stage of commit 4c7e07e on the tree database of flow 7dd6dcb (two trees) completed in
54 min 6 s (4.9 GB):

::

   global route, before repair     -150.1 ps   TNS -63,355 ps   hold -47.4 ps
   SRAM lead after the re-pick     70.7 to 141.4 ps at SS after the stage, 1 hold buffer on SRAM inputs
   first setup repair              -53.6 ps    TNS -5,979 ps
   hold repair                     60 scan-input and 113 other hold buffers
   second setup repair             -53.1 ps    TNS -6,136 ps   (537 buffers removed, 528 put in)
   last hold repair                39 buffers
   after legalization and reroute  -67.4 ps    TNS -17,341 ps   hold -0.6 ps
   clk port registers              31.8 ps off the mean at SS, 24.6 at FF; 21 electrical misses; 44,007 um2

No count error came, in a run whose second setup repair removed 537 buffers. The last legalization and the
incremental route after it cost 14.3 ps of the worst slack and 11,205 ps of total negative slack, and left hold
0.6 ps short: the repairs' new cells stand where the legalization moves their neighbours.

Tree and global route stages of flow 739ad32
--------------------------------------------

``make grt`` at commit 739ad32 (one tree for gates and registers; no script session around the resizer's repairs)
rebuilt both stages on the closing run's detailed placement. The tree stage reproduced its probe to the figure
(-38.1 ps, TNS -952 ps, hold +9.6 ps, 44,021 um2) in 34 min. The global route stage completed in 25 min:

::

   non-default rules taken off 610 nets
   global route 3 min 32 s, no overflow: M2 37.9%, M3 38.6%, M4 37.2%, M5 22.0%, M6 23.8%, M7 3.8%
   before repair                   -84.9 ps    TNS -11,475 ps   hold -10.8 ps
   SRAM lead after the re-pick     43.0 to 118.7 ps at SS (17 delay buffers)
   first setup repair              -17.4 ps    TNS -308 ps
   hold repair                     63 scan-input and 303 other hold buffers
   second setup repair             -15.3 ps    TNS -239 ps
   last hold repair                2 scan-input and 2 other hold buffers
   after legalization and reroute  -15.5 ps    TNS -288 ps      hold +3.3 ps

   clk port registers              18.7 ps off the mean at SS (mean 706.9 ps), 18.7 ps at FF
   SRAM lead                       42.9 to 116.4 ps at SS; u_slice_3.u_subbank_2 -12.9 ps at FF
   hold buffers on SRAM inputs     9
   electrical                      4 slew or capacitance misses
   design area                     44,060 um2

The worst path starts at ``p3_rsp_ready`` and ends at ``u_merge_3.response_next_hop[5]_reg``. This database is
the closing run's global route at commit 739ad32; it has not been routed in detail.
