First global route
==================

The global route stage (``flow/grt.tcl``) ran on the database of :doc:`cts-trim` on 8 threads and
took 32 minutes, 11 of them in the first routing.

Overflow
--------

A probe on the first clock tree's database with the platform's adjustment of 0.25 on every layer,
stopped after 5 extra iterations, left 825 overflows, most of them horizontal::

   M4             1326168        364896           27.52%             5 /  0 /  200
   M6             1270155        329718           25.96%             2 /  0 /  497
   Total          8455751       2097058           24.80%             9 /  6 /  825

Of the 762 congested gcells, 712 lay between x = 200 and 280 um and y = 60 and 130 um, over the
sub-banks of slice 2 in the south row and at the inner corner of the L. The SRAMs block M1 to M4, so
horizontal wires from the pin channels can cross them only on M6, and the usage was 25% over the
whole block. The adjustment is now 0.25 on M2 and M3, 0.2 on M4 and M5 and 0.1 on M6 and M7. A
second probe with these values reached zero overflow after 30 extra iterations in 18 minutes, and the
stage's own route reached it in 11 minutes::

   M2             1306542        424756           32.51%             0 /  0 /  0
   M6             1642628        365683           22.26%             0 /  0 /  0

The window of 60 um round the inner corner is the most used part of the block, 82% to 88% on M2 to
M4 with single gcells at 100%.

Timing
------

.. list-table::
   :header-rows: 1

   * - point in the stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - placement parasitics, clock wires on M5
     - -56.2
     - -1,435
     - not read
   * - global route parasitics, before repair
     - -301.5
     - -30,267
     - -48.2
   * - after setup repair
     - -6.8
     - -16
     - not read
   * - after hold repair (256 buffers), legalisation and the incremental route
     - -139.7
     - -3,238
     - -3.7

The worst path before repair had an OA211x2 driving 45.5 fF with a 380 ps slew, a wire that the
placement estimate had put at a third of that. Repair buffered 214 such nets and fixed setup to
-6.8 ps. The incremental route after legalisation then routed one repaired net of the register block
far round::

     1   37.1   15.7   46.4 1295.0 v wire28927/Y (BUFx16f_ASAP7_75t_R)
     1   19.7   45.6  252.4 1547.4 v wire28926/Y (BUFx16f_ASAP7_75t_R)
   -139.7   slack (VIOLATED)

The other misses are those of :doc:`cts-trim`: input ports whose hold buffers sit in front of a clock
gate's enable, on ``p3_req_valid`` and ``p3_rsp_ready`` into ``u_merge_3`` (down to -88.6 ps).

The clock tree also reads worse on routed parasitics. The ``clk`` port registers spread from 659.7 to
755.1 ps at the slow corner (71.6 ps off the mean, against 17.8 on placement parasitics), because two
registers of ``u_port_3`` hang on a leaf buffer in the channel of the filter SRAMs whose input wire,
from a buffer 83 um away across two SRAMs, takes 118 ps. The SRAM lead ranges from -20.9 to 82.4 ps.

Decision
--------

Detailed routing was started on this database although setup misses by 139.7 ps, because the first
pass is to run every stage and the whole sign-off however dirty the result. The misses are left to
the ECO round on extracted parasitics and are listed with the sign-off results.

Not checked
-----------

The shift mode was not timed. The congestion map in ``grt_congestion_map.txt`` lost its column
spacing to a formatting fault in ``report_congestion``, so only the window summary is quoted here.
