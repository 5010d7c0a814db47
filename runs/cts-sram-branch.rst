SRAM clock branch buffers moved to the tree
===========================================

Reason
------

On the clock-tree database of :doc:`port-request-gate` the ``clk`` port registers spread 36.9 ps from
their own mean at the slow corner, and ``flow/check_clock.tcl``, which now counts from the mean of all
14,338 registers of the clock, failed at 38.2 ps (bar 30). After the trim of early registers the same
run had 25.7 ps. The latest port registers were port 0's request key registers at 758.8 ps, against
741.9 ps after the trim. Their clock path ran through a tree net of 54.1 fF and nine loads::

     9   54.1   33.1   38.4 1421.1 ^ clkbuf_3_2_0_clk/Y (BUFx12_ASAP7_75t_L)
     2    7.5   24.4   71.3 1492.4 ^ clkbuf_leaf_25_clk/Y (BUFx8_ASAP7_75t_L)

The SRAM branch, which runs after the trim, hangs each SRAM's clock buffer on a tree net but placed
the buffer next to the SRAM, so the wire from the tree net to the SRAM loaded that net and slowed its
other sinks after the trim had measured them.

Change
------

The branch buffer now stands at the chosen tree net's pin nearest the SRAM, so the tree net carries a
short stub and the branch buffer drives the long wire. The pick of the tree net and its three passes
are as before.

Run
---

RTL 21345dd, clock-tree stage alone from the detailed placement of :doc:`port-request-gate`, 4
threads:

.. list-table::
   :header-rows: 1

   * - figure
     - before (:doc:`port-request-gate`)
     - this change
   * - ``clk`` port registers, worst off their own mean, SS / FF
     - 36.9 / 22.6 ps
     - 24.9 / 25.9 ps
   * - the same, off the mean of all the clock's registers (``flow/check_clock.tcl``), SS / FF
     - 38.2 / 25.9 ps, CLOCK FAIL
     - 25.5 / 28.6 ps, CLOCK PASS
   * - latest ``clk`` port register, SS
     - 758.8 ps
     - 741.9 ps
   * - SRAM clock lead, SS
     - 28.5 to 97.8 ps, mean 52.9 ps
     - 32.3 to 101.6 ps, mean 61.7 ps
   * - SRAM clock lead, FF, lowest
     - -14.3 ps
     - -24.9 ps
   * - hold buffers on SRAM inputs
     - 2
     - 14
   * - setup, hold at the end of the stage
     - -71.3 ps (TNS -2,154.6), +9.0 ps
     - -71.3 ps (TNS -2,063.4), +9.0 ps
   * - hold buffers (scan inputs, others)
     - 2,525 + 3,552
     - 2,408 + 3,191
   * - area
     - 43,754 um2
     - 43,720 um2

Result and what is open
-----------------------

The port registers now meet the 30 ps bar at both corners on placement parasitics. The SRAM branches got
worse at the fast corner: the branch buffer now drives the long wire, whose delay does not shrink with
the cells', so ten SRAMs (eight before) are clocked after their registers at FF (down to -24.9 ps) and
hold repair put 14 buffers on SRAM inputs, where review finding R10 allows none. The branch picks its
tree net for a 60 ps lead at the slow corner only; picking it for a lead at the fast corner (about 30 ps)
is the next run; whether that keeps the SRAM inputs free of hold buffers is not known. Global route and routing have not run on this
change; the routed database of the first full pass comes from the flow before it (commit 2a906c8).
