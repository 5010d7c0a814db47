Scan chain ends
===============

Every scan port stands on the north edge, west of the north SRAM row, and in mode ``func`` it has half
a cycle outside the block (the specification's port budget of 0.5 ns for ``scan_*``). The stitch cut
the domain's flip-flops, taken in 10 um bands from south to north, into fifteen equal chains, so a
chain began and ended wherever its band began and ended.

Run
---

A trial rebuild of the frozen RTL (commit eb90df4) with SDFHx2 scan flip-flops (see
:doc:`route-pin-access`), 4 threads, at detailed placement. The worst setup path after repair was a
scan output::

   Startpoint: u_port_3.hash[166]_reg
   Endpoint: scan_out[2] (output port clocked by clk)
     2   15.3   23.0   26.5   89.8 v rebuffer23165/Y (BUFx6f_ASAP7_75t_SL)
     1   87.9   33.0   61.6  151.5 v wire23094/Y (BUFx24_ASAP7_75t_SL)
              1596.9  529.1  680.5 v scan_out[2] (out)
                             -210.5   slack (VIOLATED)

The chain's last flip-flop stood at (300.7, 54.8) um and its port at (28.9, 266.2) um. In run B of
:doc:`cts-enables` the same kind of path had ended the placement stage at -3.6 ps by chance of
placement. A repair_design with a maximum wire length of 100 um in a scratch session buffered the net
and left -47.2 ps: the distance itself is the fault.

Fix
---

Each chain now begins and ends on the flip-flops of its domain nearest its own two ports (the last
flip-flop never a synchronizer's first stage), and the rest of the domain is cut into equal parts in
the same bands as before. The long links from the ends into a chain's region are paths between
registers with a whole cycle. On the same placement (``flow/stitch.tcl`` sourced again in a scratch
session, distances from the port to its flip-flop, Manhattan):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - scan port to its flip-flop, chains 0 to 14
     - 94 to 559 um
     - 68 to 72 um
   * - scan port to its flip-flop, chain 15 (``ring_clk``)
     - 37 and 194 um
     - 2 and 4 um
   * - sum of the links inside the chains
     - 42,888 um
     - 49,287 um

The chains stay balanced (956 flip-flops in chains 0 to 13, 952 in chain 14, 154 in chain 15). The
timing effect is measured on the next rebuild.
