First detailed route
====================

Detailed routing (``flow/route.tcl``) started on the database of :doc:`grt-first` on 8 threads. It
was stopped in its second pass, so no routed database, DRC report or extracted timing exists from it.

Progress
--------

Track assignment took 31 s. The first pass of the router over the whole block took 1 hour 33 minutes
and ended with 47,568 violations, 38.9 GB at its peak::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    546      0    520      0     60      0     64      0
   EOL                  0   3103      0    595      0    343      0     45      0     17      0     12
   Metal Spacing      337   1203      0   2937      0   1145      0    279      0     60      0     12
   Recheck             17   4693      0   3307      0   1183      0    295      0     79      0     13
   Short                0   4378    145   1261     38    890     63    303     15    164      9     37
   eolKeepOut           0  15717      0   1951      0   1471      0    186      0     57      0     18
   Total wire length = 1252993 um.
   Total number of vias = 1303078.

The second pass, over the 47,568 violations, had covered 10% of the block after 20 minutes when the
run was stopped, at 37 GB of memory. At that pace the route would have taken several hours more.

Cause
-----

Two thirds of the violations lie on M2, where the router reaches the cells' M1 pins, and 722,287 of
the 1.3 million vias go from M2 to M3. The cells stand close together: in tiles of 10 um on the
global route database, 69 tiles hold cells over 60% of their area and the densest 77%, while the
standard cells fill only about 30% of the L outside the SRAMs. Placement packed them to its target
density of 0.65, and the clock trim, the ``scan_en`` tree and hold repair then added about 9,000
cells in place.

Next
----

The flow's target density is now 0.45. A probe of placement and detailed placement at 0.45 on 4
threads gave -54.7 ps of setup after global placement and -2.6 ps after detailed placement (-3.9 ps
at 0.65), and no tile of 10 um over 50% of cell area before the clock tree::

   tile utilization   0.65 (detailed placement)   0.45 (detailed placement)
   40% to 50%         75 tiles                    67 tiles
   50% to 60%         94 tiles                    none
   60% to 70%         8 tiles                     none

Not checked
-----------

Timing, antennas, the DRC deck and the shift mode after routing were not reached.
