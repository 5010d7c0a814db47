Global route and first routing pass with barred gates
=====================================================

The clock-tree database of :doc:`cts-barred-cells` (RTL eb90df4, flow of commit a845887, 4 threads)
went two ways at once.

First pass of detailed route
----------------------------

A probe script routed it globally with the stage's layer adjustments (0.25 on M2 and M3, 0.2 on M4
and M5, 0.1 on M6 and M7), without repair, and ran the detailed route's first pass on 8 threads,
beside the global-route stage on 4. Global route: no overflow, 1,536,400 um (1,519,028 um in
:doc:`route-density`). The pass had not ended when this record was written, so only the router's
running counts stand, beside those of :doc:`route-density`'s first pass (same counting points; that
run is RTL 2ccfcf0 with the five families in the netlist):

.. list-table::
   :header-rows: 1

   * - share of the pass done
     - :doc:`route-density`
     - this run
   * - 20%
     - 8,872
     - 6,977
   * - 30%
     - 10,726
     - 8,024
   * - 50%
     - 18,668
     - 14,400
   * - 60%
     - 20,360
     - 15,544
   * - 70%
     - 26,476
     - 20,100
   * - 80%
     - 27,710
     - 20,668

So far 21% to 25% fewer violations at each point. Memory at 80% was 36.7 GB, 1 h 22 min into the pass. The final count and a
count by cell are open.

Global-route stage
------------------

The stage script (commit 54ec74f, run by hand on the same clock-tree database, because the fix of
:doc:`grt-scan-hold` changes an input of the clock-tree stage as well) passed what had stopped it
before, and repair went as follows::

   worst slack max -306.2      (global-route parasitics, before repair)
   tns max -31966.6
   worst slack min -100.8
       final |      34 |     602 |       81 |     11 |    49 |    +0.0% | -128.683 |     -241.9 |     -753.3 |     36 | u_port_3.u_request_gate.u_cell/ENA
   scan input hold pass 0: 21 SI pins under 5.0 ps, 45 buffers at 12.0 ps each
   scan input hold pass 1: 10 SI pins under 5.0 ps, 43 buffers at 5.6 ps each
       final |       0 |      40 |            0 |    +0.0% |   5.017 |   0.000 | port_result[40]_reg/D

Setup after repair was -128.7 ps on the request gate of :doc:`cts-barred-cells`, hold +5.0 ps. The
legalization after repair then stopped inside incremental global routing::

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    6# dpl::Opendp::updateDbInstLocations() in /usr/local/bin/openroad.bin

The script started incremental routing after the repairs, so the router had not followed the nets
that they added. The stage now starts it before the repairs, as the platform's own flow does; that
order has not run yet.
