Closing run with useful skew in the ECO rounds
==============================================

The third closing build took the route of the second closing build (:doc:`closing-sized`, flow 56b56fa, RTL
8b9771c) unchanged: its build folder was copied, and ``make flow`` at commit ba3ede2 found every stage up to
the route up to date by its stamps and ran the two ECO rounds and the final stage again. Each round now moves
register clock pins before its repairs (``flow/skew.tcl``): a register short at its input with slack after it
gets a chain of clock buffers (BUFx4) in front of its clock pin, and one short after it with slack at its input
is hung on an earlier net of its own clock branch, up through clock buffers only, so that it stays behind its
clock gate. Each move stops at half the gap between the register's two slacks and keeps 10 ps of hold slack at
the fast corner on the side that loses, scan shift paths left out; port registers do not move. The rounds ran on
8 threads. Slack is at SS, hold the worst of SS and FF, on extracted parasitics unless named otherwise.

Probe on the route
------------------

On the route's extraction, before any repair, the moves of commit 79f864e took setup from -129.7 to -97.4 ps
(TNS -10,077 to -2,591 ps) with 489 registers later and 29 earlier. The command registers behind the worst
path did not move: their worst hold path after them was the scan shift path to the next flop of their chain
(35.8 ps at ``table_request[140]_reg``, its first path to a D pin 80.5 ps), which the round's scan-input repair
mends in front of the SI pin alone. With scan inputs left out of that bound and eight moved registers allowed
on a net (commit ba3ede2), the same probe read -43.8 ps (TNS -1,770 ps) with 489 registers later and 75
earlier, and hold -63.2 ps for the repairs to mend. The probe's timing after the moves has no wires on the
nets whose loads moved, so it is an estimate.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - figure
     - first round (on the route)
     - second round (on the first round's route)
   * - setup before the round (extracted)
     - -129.7 ps, TNS -10,077 ps (as on the second closing build)
     - -99.5 ps, TNS -2,563 ps (second closing build: -131.6 ps, -10,153 ps)
   * - hold before the round
     - -46.1 ps
     - -17.9 ps
   * - registers moved
     - 489 later (245 BUFx4 in chains: 371 registers by one buffer, 63 by two, 33 by three, 22 by four), 75
       earlier
     - 44 later (24 BUFx4), 6 earlier
   * - setup after the round's repairs, as the resizer estimates it
     - -24.5 ps
     - -36.9 ps
   * - cells added or resized, and clock nets whose loads moved
     - 701 cells (304 scan-input hold buffers among them), 469 nets
     - 109 cells, 59 nets
   * - slew and capacitance misses before the round, and as estimated after its repairs
     - 439 and 94
     - 153 and 139
   * - detailed route of the changes
     - stopped twice on a pin without an access point (DRT-1231, a D pin in slice 1's queue 0, then a scan
       enable pin in its queue 2); each net's wires destroyed and the route run again. The third attempt went
       5,447, 574, 505, 360 and then 356 violations from the 9th pass to the 64th, where the router stopped; 356
       violations left
     - 1,075, 69, 47, 1, 1 and 0 violations in six passes, 35 min 8 s, 42.3 GB at peak; the first round's 356
       violations were cleared with the second round's changes
   * - stage time
     - 2 h 0 min (18:46 to 20:46), three route attempts
     - 46 min (20:46 to 21:32)

Final stage
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - second closing build
     - this build
   * - setup (final stage)
     - -119.9 ps, TNS -6,273 ps, 229 endpoints
     - -45.1 ps, TNS -1,305 ps, 69 endpoints
   * - hold (final stage)
     - -0.3 ps
     - -0.9 ps
   * - slew and capacitance misses (flow's report)
     - 73
     - 130
   * - ``clk`` port registers, mean at SS, and worst off it at SS and FF (flow's report)
     - 640.3 ps; 24.2 and 28.4 ps
     - 639.2 ps; 23.7 and 28.6 ps
   * - SRAM clock lead at SS, hold buffers on SRAM inputs
     - 44.2 to 139.8 ps, 4
     - 43.8 to 141.3 ps, 4
   * - design area
     - 43,924 um2
     - 43,960 um2

The worst path is still ``table_request[140]_reg`` into ``u_slice_3.g_queue[1].u_queue.head_row[7]_reg``, now
with the skew for it: the launch register hangs on the command gate's branch 50 ps earlier (639.1 ps, 29.4 ps of
it the new wire, 92.5 ps of clock slew at SS at its pin) and the capture register comes 50 ps after it (689.5
ps), but the data path is about 1,000 ps long, and the capture register's own outputs have only 24.2 ps left.
The groups that missed most on the second closing build no longer miss: the register block's table read
registers (-101.8 ps there) have +38.1 ps, clocked 858.4 ps, within 8.8 ps of hold at their inputs; six slice
results (-74.9 ps there) still miss: three that the first round moved by three buffers miss by 1.4 to 4.3 ps,
and three that neither round moved (``slice_result[386]``, ``[387]`` and ``[391]``, to -31.0 ps) are not yet
traced. The
other misses are the input budget of ``p3_rsp_ready`` into ``u_merge_3``'s response registers (-35.7 ps), whose
registers are port registers and do not move, and port 3's issue registers (-25.3 ps).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=11`` ran ``signoff run`` whole on the final database in
48 minutes (21:41 to 22:29) and renewed runs/signoff.csv:

    SIGNOFF OPEN lpm (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - second closing build
     - this build
   * - setup at SS
     - -119.89 ps, 247 endpoints, 6.49 ns in all
     - -45.11 ps (``table_request[140]_reg`` into ``u_slice_3.g_queue[1].u_queue.head_row[7]_reg``), 81 of 32,326
       endpoints, 1.465 ns in all; met at TT (+86.0 ps) and FF
   * - hold
     - -0.256 ps at FF, 5 endpoints
     - -0.948 ps at FF, 5 endpoints, 1.55 ps in all, a scan shift path in slice 3
       (``u_slice_3.g_queue[0].u_queue.head_subbank[1]_reg`` into ``u_slice_3.g_queue[1].u_queue.head_row[1]_reg/SI``),
       in both modes; met at SS and TT
   * - clock slew at TT
     - 79.4 ps, 94 of 14,636 pins
     - 87.9 ps at ``table_request[140]_reg/CLK``, the register that the first round hung on an earlier net, 98 of
       14,636 pins
   * - slew at SS, TT and FF
     - 33, 41 and 68 pins over (worst 0.35 ns)
     - 97, 97 and 130 pins over (worst 0.442 ns at SS in slice 1's queue 1, behind a BUFx2), not yet traced
   * - port registers off their mean (``clk``), SS, TT and FF
     - 35.9, 25.6 and 27.6 ps (pass, bar 50)
     - 36.5, 27.0 and 28.7 ps (pass, bar 50)
   * - static IR drop
     - VDD 1.57%, VSS 1.73%
     - VDD 1.57%, VSS 1.73%
   * - power at TT on the bench's workload
     - 116.2 mW
     - 116.3 mW
   * - routing, DRC, LVS, crossings, goals and the function and logic checks
     - pass
     - pass

``make views views-check`` and ``make views-fault`` passed on this final database. The models' port margins
(estimates): setup at least 110.4 ps at SS (``p3_rsp_ready``), hold at least 31.5 ps at FF on the pipe ports and
7.0 ps on the ring (``ring_in_data[21]``); mean clock arrival at the registers 549.0, 418.5 and 343.2 ps at SS, TT
and FF.

Own checks (``make final-checks``)
----------------------------------

CHECK PASS (SLVT 13.2% of 106,659 cells), SCAN PASS (sixteen chains), XCHECK PASS and MARGIN PASS; CLOCK FAIL
(``clk`` port registers 36.5 ps off the mean of all registers at SS, bar 30 ps), RC FAIL and SLACK FAIL with the
figures of the second closing build, since both read the route and its global route, which this build did not
change.

Weaknesses found
----------------

- The round's route of the changes stops on pins of unchanged cells without an access point (DRT-1231), and each
  retry costs a route of about 20 minutes; the first round needed three attempts, the last that the flow allows,
  and left 356 violations for the second round.
- The moves hang registers on tree nets up to 80 um away and judge neither the new wire's slew nor the load it
  puts on the net: ``table_request[140]_reg`` has 92.5 ps of clock slew at SS at its pin and is signoff's worst
  clock pin at TT (87.9 ps against 60).
- Slew misses rose from 33 to 97 pins at SS against the second closing build; the rounds changed more cells (701
  and 109 against 425 and 184), and the misses are not yet traced to them.
- SRAM clock branches: on the second closing build's final database the branch buffer of
  ``u_slice_0.u_subbank_2`` stands 219 um from the SRAM's clock pin, which sees 481.8 ps of slew at SS; eleven
  of the twenty SRAM clock pins are over 100 ps at SS. The branch pick puts the buffer at the tree net's pin
  nearest the SRAM and weighs the distance against the lead, and nothing bounds the wire that the buffer then
  drives. Signoff's clock slew check counts 14,636 of the tree's 14,656 clock pins, twenty fewer, and the SRAM
  clock pins are not among its misses; no check of the flow reads this slew either.

Routed picture: runs/closing-skew.png (signal wires on M2 to M7).
