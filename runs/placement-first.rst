First placement of the full design
==================================

.. image:: placement-first.png
   :width: 600

The first synthesis of the complete RTL set the outline, and the flow then ran through detailed
placement with setup repair (``make flow``). Two RTL snapshots were placed, because the units
changed while the first run was going. Both runs use the functional SDC at the slow corner, with
scan flops, clock gates, 5% derates, 10% on the SRAMs and 30 ps of setup uncertainty. Clocks are
ideal, and wire loads come from placement estimates with the platform's layer RC.

Synthesis and outline
---------------------

The tool's own lines from the second run::

   81642 3.92E+04 cells
   14490 4.23E+03   DFFHQNx1_ASAP7_75t_L
     317   83.193   ICGx1_ASAP7_75t_R
   outline: cells 12708 um2, macros 28090 um2, L 76995 um2 in the core, box 369.684 x 264.060 um

The cell count is above the plan's estimate of 70,000 instances, and the outline is about 4% larger
than the plan's 360 by 257 um. The floorplan check reads a starting utilization of 53.0% of the L,
53.6% after placement, and 9.2% SLVT cells.

Timing after placement
----------------------

After global placement and electrical repair the worst setup slack was -4.7 ps (TNS -35 ps), and
setup repair at detailed placement closed it. The worst register path in ``clk`` runs inside slice
3, from a probe queue's head valid flag through the sub-bank grant into another queue's head
register::

   Startpoint: u_slice_3.g_queue[1].u_queue.head_valid_reg
   Endpoint: u_slice_3.g_queue[2].u_queue.head_subbank[1]_reg
   933.0   data arrival time
     3.4   slack (MET)

That path has 15 cells between the flops, so the clock tree's skew will decide it. The bounded
crossings (ring address to the core's read data register) have over 140 ps to spare.

.. list-table::
   :header-rows: 1

   * - run
     - cells after synthesis
     - scan flops
     - box (um)
     - WNS after global placement
     - WNS after detailed placement
     - area after placement
   * - first RTL snapshot
     - 85,765
     - 15,112
     - 372.8 x 266.2
     - -50.1 ps (TNS -1346 ps)
     - -0.8 ps (TNS -0.8 ps)
     - 41,849 um2
   * - second RTL snapshot
     - 81,642
     - 14,490
     - 369.7 x 264.1
     - -4.7 ps (TNS -35 ps)
     - +3.4 ps
     - 41,267 um2

Not checked
-----------

Global routing was not run, so the congestion at the inner corner is not yet measured. Hold, the
shift mode and the fast corner were not reported. The first run's logs were overwritten by the
second, and its figures are copied from the tool's summary lines.
