Closing run with clock slew repair in the ECO rounds
===================================================

The fourth closing build ran ``make flow`` from an empty build folder at commit 6d85e08 (RTL 8b9771c). Synthesis,
floorplan, placement, the tree, global route and route ran the flow of the second closing build unchanged, on 4
threads (route 8), so they repeat that build's databases. The two ECO rounds ran commit 6d85e08's flow, which
adds to each round, ahead of the useful skew of :doc:`closing-skew`:

- a clock slew repair (``flow/clock_slew.tcl``): register and SRAM clock pins over 57 ps at SS get a larger driver
  of their own kind or, where no size helps, a repeater at their centre, with delay buffers in front of it where
  it brings the pins earlier than they were;
- a bound on the useful skew's earlier moves: a net is taken only with a pin within 20 um of the register and its
  loads at most 45 ps at SS, and a net takes at most four moved registers;
- 5 ps of hold margin at the scan inputs.

Slack is at SS, hold the worst of SS and FF, on extracted parasitics unless named otherwise.

Probe on the tree
-----------------

The tree stage's database of this build was read again in OpenROAD on 2 threads with placement parasitics from
the flow's RC table, at TT, and every clock net with an input pin over 50 ps was listed with its driver.

- 69 register and SRAM clock pins were over 50 ps at TT. Their nets are driven by BUFx12, the largest clock
  buffer, or BUFx8, over long leaf wires: ``clknet_leaf_96_clk`` reaches 10 loads up to 98.5 um away at 94.2 ps.
- Fifteen of the twenty SRAM clock pins were over 50 ps at the end of their branch buffer's wire, a BUFx12: up
  to 415.0 ps at ``u_slice_0.u_subbank_2`` (160.6 um from the buffer to the SRAM's origin), 297.7 ps at
  ``u_slice_0.u_subbank_3``, ten over 130 ps.
- Upper nets of the tree feed clock gates and buffers at up to 167.2 ps (``clknet_5_11__leaf_clk``, 13 loads up to
  138.7 um away). No clock pin limit reads these pins, but their slew passes on down the branch.

A larger driver cannot mend a wire's own resistance: the clock wire estimate is 18.6 ohm and 0.166 fF a um, so a
170 um wire alone is about 3.2 kOhm and 28 fF.

The round's repair, run on the same database with placement parasitics (``flow/clock_slew.tcl`` and the useful
skew, in a probe script outside the repository):

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - SRAM leads at SS (ps)
     - what it did
   * - before
     - -35.0
     - 9.4
     - 72.5 to 111.2
     - 51 register and 20 SRAM clock pins over 57 ps at SS; no driver had a larger size that helped
   * - repeaters alone (BUFx4)
     - -65.8
     - -15.7
     - 57.8 to 211.1
     - 24 repeaters; the SRAM repeater of ``u_slice_0.u_subbank_2`` brought its clock 138 ps earlier, since the
       arrival at the end of the slow ramp had counted half of it, and its address inputs missed setup by 65.8 ps
   * - repeaters and delay buffers (BUFx4)
     - -35.0
     - -0.6
     - 57.8 to 109.2
     - 14 delay buffers gave back the SRAMs' arrivals; 15 SRAM clock pins stayed at 59.8 ps, the BUFx4's own slew
       into the SRAM's clock pin
   * - the smallest clock buffer that keeps the pins 10 ps under the bound (commit 6d85e08)
     - -35.0
     - -0.6
     - not read
     - 24 repeaters (BUFx8 at the SRAMs) and 21 delay buffers; no pin over 57 ps as estimated before the new wires

The figures after a repair have no wires on the new nets, so they are estimates. Hold at -0.6 ps is for the round's
hold repair that follows.

Stages up to the route
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis to detailed placement
     - 00:50 to 01:03
     -
   * - tree
     - 01:03 to 01:32
     - SRAM leads 77.1 to 113.5 ps at SS; no slew or capacitance miss
   * - global route
     - 01:32 to 01:58
     - setup before its repair -32.7 ps (582 endpoints), as on the second closing build
   * - route
     - 01:58 to 03:07 (1 h 9 min on 8 threads)
     - 0 violations; on its extraction, before the ECO rounds, setup -129.7 ps (TNS -10,077 ps), hold -46.1 ps
       and 439 slew or capacitance misses, the figures of the second closing build's route, which this route
       repeats

First ECO round (flow of commit 6d85e08)
----------------------------------------

The round ran from 03:07 to 04:28 (1 h 21 min), 42.0 GB at peak.

- Clock slew repair: 241 register and SRAM clock pins over 57 ps at SS on the route's extraction, the worst the
  SRAM of ``u_slice_0.u_subbank_2`` at 481.8 ps (239.9 and 231.3 ps at ``u_slice_1.u_subbank_0`` and ``_1``).
  One driver was sized (``trim_clk_2629``, BUFx4 to BUFx8, 58.0 -> 37.5 ps); 36 nets had drivers with no larger
  clock size. 46 repeaters went in: 31 BUFx4 in front of 1 to 12 register clock pins each (226 in all), and 15 BUFx8 at SRAM
  clock pins; and 15 delay buffers, 6 of them in front of the SRAM repeater of ``u_slice_0.u_subbank_2``.
- Useful skew: 489 registers later (245 buffers), 69 earlier (75 on the closing run with useful skew, where the
  earlier moves had no bound on the net's distance or slew).
- Scan inputs: 301 hold buffers to 0 ps, then 218 more to the 5 ps margin.
- 993 cells added or resized, 463 clock nets with moved loads; the repairs' own estimate of setup after them was
  -90.1 ps (TNS -844 ps).
- Route of the changes: the first attempt stopped on ``u_slice_1.g_queue[2].u_queue.entry[76]_reg/SE`` without an
  access point (DRT-1231) in its third pass; the second went 6,696, 487, 388, 219 and then 218 violations, where it
  stayed to the 64th pass.

On the round's extraction (the second round's reports on its input):

- Setup -138.6 ps (TNS -11,366 ps), hold -17.7 ps, 150 slew or capacitance misses.
- SRAM leads at SS -75.0 to 109.4 ps (mean 48.9 ps), against 77.1 to 113.5 ps at the tree: ``u_slice_0.u_subbank_2``
  at -75.0 ps, ``u_slice_3.u_subbank_1`` at -30.5 ps and ``u_slice_2.u_subbank_3`` at -14.4 ps came after their
  registers. The worst setup endpoints are the slice result registers behind the SRAMs (``slice_result[391]_reg``
  -138.6 ps, ``slice_result[1]_reg`` -116.8 ps).
- Clock slew at TT (probe: the round's database and extraction read again in OpenROAD on 4 threads at TT): no
  register clock pin over 55 ps. The SRAM clock pins did not come down: eleven of the fifteen SRAM repeaters' pins
  read 66.8 to 193.2 ps at TT (``trim_clock_repeater_36``, ``u_slice_0.u_subbank_3``); where the repeaters stand
  against the SRAM pins once legalized, and the routed stub to each pin (25 fF of pin load), are not yet traced. The
  long wires end at repeater inputs: the branch wire of ``u_slice_3.u_subbank_1``'s SRAM reaches its repeater at
  177.2 ps. Upper nets still feed clock gates and buffers at up to 124.9 ps (the gates of slice 2's queue 0 drive
  their branch buffers over about 100 um).

Cause of the SRAM leads: the delay buffers. The arrival after a repeater was read on the route's extraction,
where the long wire's parasitic network no longer reached the repeater's input, so the repeater seemed to bring
the SRAM of ``u_slice_0.u_subbank_2`` from 594.2 to 426.8 ps at SS, and six delay buffers went in to give that
back. Extracted, the SRAM came at 745.3 ps: with six buffers of about 24 ps, the repeater itself had moved it about
7 ps later. Commit 5436390 takes the delay buffers out of the repair.

Second ECO round (flow of commit 5436390)
-----------------------------------------

The second round first stopped at commit 6d85e08's flow on a net name that the first round's repeaters already
held; commit bf70b5f skips such names, and commit 5436390 takes the delay buffers out. The round then ran at commit
5436390 by ``make -o build/flow/eco.odb flow``, which takes the first round's database as it is: the first round at
commit 5436390 would put in the same repeaters and no delay buffers, so this build's first round is not the one that
the flow now makes. The round ran from 04:41 to 05:30 (49 min).

- Clock slew repair: 12 pins over 57 ps at SS, all SRAM clock pins behind the first round's repeaters (up to
  202.9 ps at ``u_slice_0.u_subbank_3``); no register clock pin was over. 9 of those repeaters went from BUFx8 to
  BUFx12, which took each pin down by 7 to 10 ps, and 12 more repeaters (BUFx8) went in, one in front of each of
  the 12 SRAM pins.
- Useful skew: 196 registers later (154 buffers), 7 earlier.
- Scan inputs: 134 hold buffers to 0 ps, then 94 more to the 5 ps margin.
- 472 cells added or resized, 229 clock nets with moved loads; the repairs' own estimate of setup after them was
  -63.3 ps (TNS -492 ps).
- Route of the changes: 2,665, 152, 98, 1, 1 and 0 violations in six passes; the first round's 218 were cleared.

Final stage
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - closing run with useful skew (:doc:`closing-skew`)
     - this build
   * - setup (final stage)
     - -45.1 ps, TNS -1,305 ps
     - -71.6 ps, TNS -2,726 ps
   * - hold (final stage)
     - -0.9 ps
     - -42.1 ps, ``u_slice_2.g_queue[0].u_queue.head_row[4]_reg`` into the SRAM of ``u_slice_2.u_subbank_3``
   * - SRAM leads at SS
     - 43.8 to 141.3 ps
     - -98.4 to 109.4 ps (mean 34.0 ps); five SRAMs after their registers, ``u_slice_0.u_subbank_2`` by 98.4 ps and
       ``u_slice_2.u_subbank_3`` by 61.2 ps
   * - hold buffers on SRAM inputs
     - 4
     - 4
   * - slew and capacitance misses (flow's report)
     - 130
     - 138
   * - area (OpenROAD's design area)
     - 43,960 um2
     - 44,014 um2

The SRAM leads are the first round's delay buffers and, in the second round, a second repeater on each SRAM
branch whose first repeater had not brought its pin down: each repeater and each BUFx12 move the SRAM later. The
hold misses are at the inputs of the SRAMs that come after their registers, which the hold repair leaves alone
(review finding R10). This build's final database is therefore no candidate for sign-off, and its setup and hold
figures do not judge the clock slew repair as the flow now makes it.

Signoff's timing checks
-----------------------

``signoff run signoff/lpm.toml -j 8 --only slack,clocks,electrical --out build/signoff/timing`` on the final
database, 05:43 to 06:16 (33 min; the whole run was not made on this build, and
runs/signoff.csv stays at :doc:`closing-skew`). Its verdict, SIGNOFF FAIL, came from the pending row of clock slew (under clocks below):

- slack: setup -71.62 ps at SS, 164 of 32,326 endpoints, 3.28 ns in all (``table_request[140]_reg`` into
  ``u_slice_3.g_queue[1].u_queue.head_subbank[0]_reg``); hold -42.13 ps at FF, 111 endpoints, 1.08 ns in all, at
  the SRAM of ``u_slice_2.u_subbank_3``, and -12.91 ps at TT; the same in mode shift.
- electrical: 96, 96 and 138 slew pins over at SS, TT and FF (97, 97 and 130 on the closing run with useful skew),
  the worst the same pin and figure as there: 0.442 ns at SS at an OR3 input in slice 1's queue 1, behind a BUFx2.
  It comes from what the two builds share: the route, or the first round's electrical repair, which read the same
  extraction in both; not yet traced.
- clocks: clock slew 46.0 ps at TT (limit 60), every clock pin that the check counts under the limit in both
  modes, against 87.9 ps and 98 pins over on the closing run with useful skew; the check failed only on the
  pending row for clock slew, which had nothing left to cover and is removed. Port registers 38.6 ps off the mean
  (its bar 50 ps).

Own checks (``make final-checks``): CHECK PASS (SLVT 13.1%, 14,080 of 107,277 cells), SCAN PASS, XCHECK PASS and
MARGIN PASS; CLOCK FAIL (``clk`` port registers 38.6 ps off the mean of all registers at SS at
``u_merge_0.response_length[3]_reg``, 28.7 ps at FF, bar 30 ps); RC FAIL and SLACK FAIL with the second closing
build's figures, since the route is that build's.

Where the SRAM repeaters stand
------------------------------

A probe on the final database (the clock pin of each SRAM against the cell that drives it) found the cause of the
SRAM clock pins' slew. Every SRAM clock pin lies on the SRAM's north edge: at y 265.3 um for the north row, by the
die's edge, and at y 132.9 um for the south row, under the channel. The repeaters were put at the pins and the
round's legalization moved them to the nearest free row site: 86.2 to 90.6 um away for ten of them, south of the
SRAM (``trim_clock_repeater_48`` of ``u_slice_0.u_subbank_2`` 76.6 um to the west). Each then drives a wire as long
as the one it was meant to cut. The tree's own branch buffers stand 3.5 to 19.6 um from the pins of the SRAMs that
got no repeater.

What the next build takes
-------------------------

- The ECO rounds run again from this build's route with the flow of commit 5436390, which puts no delay buffers in.
- The SRAM clock pins need their branch buffer at a free site by the pin, picked with the SRAM's lead at the tree
  stage; the ECO repeater, left to legalization, stood up to 90.6 um away.
- The slew misses are traced on the route stage's database and the first round's repairs, since the worst one is
  the same on both builds.

Routed picture: runs/closing-clock-slew.png (signal wires on M2 to M7).
