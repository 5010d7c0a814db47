Placement at 0.45 and its clock tree
====================================

After :doc:`route-first`, the flow places at a target density of 0.45 (commit 7fb9334), and the
placement, detailed placement and clock tree stages ran again with the scripts of :doc:`cts-trim` on
8 threads. The clock tree stage wrote its database in 46 minutes. Global route was started on it and
stopped unfinished at the end of the session.

.. list-table::
   :header-rows: 1

   * - figure
     - density 0.65
     - density 0.45
   * - setup after global placement
     - not recorded in this form
     - -54.7 ps (TNS -1,381 ps)
   * - setup after detailed placement
     - -3.9 ps
     - -2.6 ps (TNS -12 ps)
   * - 10 um tiles over 50% cell area, detailed placement
     - 102
     - none
   * - delay buffers of the tree builder
     - 95
     - 88
   * - trim buffers on ``clk``
     - 1,873
     - 2,062
   * - ``clk`` port registers after the trim, worst off the mean, slow / fast
     - 17.4 / 15.5 ps
     - 15.4 / 20.2 ps
   * - ``ring_clk`` port registers after the trim, worst off the mean, slow / fast
     - 14.6 / 9.5 ps
     - 29.3 / 21.8 ps
   * - links of a scan chain on one clock leaf net
     - 11,724 of 14,474
     - 11,707 of 14,474
   * - SRAM lead over its registers at the slow corner
     - 19.6 to 74.9 ps, mean 47.5
     - -0.4 to 141.5 ps, mean 46.8
   * - setup before repair
     - -203.3 ps, 671 endpoints
     - -210.3 ps, 830 endpoints
   * - setup after repair, before hold repair
     - +2.6 ps
     - -131.5 ps, 221 endpoints
   * - hold endpoints within the 10 ps margin
     - 3,028
     - 2,976
   * - end of the stage: setup WNS, TNS
     - -54.1 ps, -1,297 ps
     - -131.8 ps, -2,456 ps
   * - end of the stage: hold WNS
     - +5.0 ps
     - +9.9 ps
   * - hold buffers, of them on SRAM inputs
     - 5,769, none
     - 5,989, 29
   * - end of the stage: ``clk`` port registers, worst off the mean, slow / fast
     - 17.8 / 15.6 ps
     - 30.2 / 21.2 ps
   * - end of the stage: ``ring_clk`` port registers, slow / fast
     - 14.5 / 9.4 ps
     - 29.4 / 21.9 ps
   * - end of the stage: SRAM lead at the slow corner
     - 19.6 to 74.9 ps, mean 47.5
     - 1.2 to 143.6 ps, mean 44.1
   * - cell area
     - 42,550 um2
     - 42,745 um2

At the end of the stage the ``clk`` port registers lie 30.2 ps from their mean at the slow corner,
0.2 ps over the bar, after repair resized and buffered round them. The ``ring_clk`` port registers
came out 0.7 ps inside the bar after the trim. The trim's port pass
rounds its buffer count down in the first pass, and the earliest ``ring_clk`` port register lagged the
port target by less than one buffer, so it got none. The SRAM branch pick left one SRAM clocked
0.4 ps after its registers, and hold repair put 29 buffers on SRAM inputs.

Setup repair at 0.45 stopped at -131.5 ps on the enable of ``u_merge_3.u_response_gate``, a path
from the input port ``p3_rsp_ready`` into a clock gate whose clock pin runs a branch delay ahead of
the port budget's reference. The wider placement lengthened that path, and repair could not recover
it. The enables that clock gates take from input ports are the first thing to change before the next
route, in the RTL (an enable registered one cycle earlier) or in the floorplan (the merge units at
their port edges).

A probe of global route on the detailed placement at 0.45, without the clock tree and on 4 threads,
reached zero overflow after 23.5 minutes, with more use of M2 and M3 and less of M4 to M7 than the
routed clock tree database at 0.65::

   M2             1306449        455800           34.89%             0 /  0 /  0
   M3             1720770        632322           36.75%             0 /  0 /  0
   M7             1668175         57630            3.45%             0 /  0 /  0

Not checked
-----------

Global route and detailed route at 0.45 were not reached, and ``flow/check_clock.tcl`` was not run on
this database.
