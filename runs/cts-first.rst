First clock tree
================

The clock tree stage (``flow/cts.tcl``) was first run on the detailed placement of the CI run
(:doc:`ci-supply`, RTL of commit 2ccfcf0). It builds the ``clk`` and ``ring_clk`` trees from
BUFx4, BUFx8 and BUFx12 of the LVT group with clock wires estimated on M5, hangs the twenty SRAM
clock pins on the register tree through a buffer each, reads the SDC again with the tree built, and
repairs setup at the slow corner and hold at both corners. Four runs were stopped or failed before
the stage completed. They are kept here because each changed the script.

SLVT buffers at the root
------------------------

The first tree put three SLVT buffers between the ``clk`` port and the tree's root::

   [INFO RSZ-0047] Found 2 long wires.
   [INFO RSZ-0048] Inserted 4 buffers in 2 nets.
      30.8 1095.0 ^ wire22654/Y (BUFx6f_ASAP7_75t_SL)
      34.9 1129.9 ^ wire22653/Y (BUFx6f_ASAP7_75t_SL)

The long-wire repair inside ``clock_tree_synthesis -repair_clock_nets`` takes any buffer that is not
barred. Every buffer outside the clock-buffer list is now barred while the tree is built.

The SRAM branch
---------------

The tree builder would place the SRAMs on the macro tree. Their clock pins are taken off before the
tree is built, and each SRAM then gets a BUFx12 fed from the tree net that puts its clock pin 60 ps
ahead of the mean arrival at the registers that drive its inputs. A tree net costs 1 ps for every
3 um between its nearest pin and the SRAM's clock pin. The pick is made three times, each time with
the branch delay that the previous pick showed.

A first version placed a BUFx4 at the SRAM and picked the net by the distance to its driver. It
hung buffers on long nets 130 um away, and the branch delay came out at 90 ps instead of the 20 ps
allowed for (SRAM leads of -21 to +46 ps). The version above gives, at the slow corner:

.. list-table::
   :header-rows: 1

   * - SRAM lead over its registers
     - slow corner
     - fast corner
   * - least
     - 5.5 ps
     - -20.4 ps
   * - mean
     - 62.0 ps
     - 17.2 ps
   * - most
     - 131.8 ps
     - 49.8 ps

The spread comes from SRAMs of one slice that share a tree net, so one pick moves the others. The
lead at the fast corner is about half that at the slow one, because the branch is a fixed number of
buffers while the registers' arrival scales with the tree.

Clock gates and skew
--------------------

.. image:: cts-first-placement.png
   :width: 600

The picture shows the detailed placement under the tree, with cells coloured by unit: ports and
hashes dark blue, filters cyan, the ternary table purple, slices 0 and 1 dark green, slices 2 and 3
light green, merge units orange, the ring node and registers red, and crossbars and top-level
registers grey. Macro outlines are drawn in black. The logic of slices 2 and 3 spreads from the
channels under the notch to the south and west edges, far from its SRAMs, so their read paths and
the gates' enables cross most of the block.

Of the 14,490 ``clk`` scan flops only 1,343 hang on the root, and the rest sit behind 317 clock
gates. The tree builder clusters the gates as macro sinks, up to four within 168 um, and balances
the gated branches against the free ones with 95 delay buffers. The result is a deep tree with a
wide spread::

   [INFO CTS-0011]  Clock net "clk" for macros has 317 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1343 sinks.
   [INFO CTS-0037] Total number of delay buffers: 95

At the port registers (1,316 on ``clk``, 118 on ``ring_clk``) the clock arrived after 590 ps on
average at the slow corner, with 421 to 666 ps between the earliest and the latest. Registers
behind a gate arrive later than free ones, and a gate's own clock pin arrives early, so the worst
setup path before repair ended on a gate's enable::

   Startpoint: owner_map[1]_reg            (clock at 647 ps, behind u_regs.u_owner_map_gate)
   Endpoint: u_port_2.u_hash.u_stage2_gate.u_cell/ENA   (clock at 373 ps)
   -169.6   slack (VIOLATED)

Setup repair with a 20 ps margin took that to +12.3 ps, with 366 buffers, 1,800 resized cells (1,257
of them a faster vt) and 20 clones. Four endpoints stayed inside the margin, all clock gate enables.

Hold
----

The hold check with ``scan_en`` free found 9,581 endpoints with misses, almost all scan inputs::

   [INFO RSZ-0046] Found 9581 endpoints with hold violations.
       0 | ... | -149.335 | -92153.734 | u_slice_1.g_queue[2].u_queue.entry[388]_reg/SI

The worst one is a chain link from ``slice_result[193]_reg``, clocked at 462 ps behind one gate, to a
queue entry clocked at 682 ps behind another, a skew of 220 ps at the slow corner. Hold repair had
made no pass after 16 minutes and was stopped. A second run held ``scan_en`` at 0 during hold repair
and found the same 9,581 endpoints, because the library's ``SI`` hold check does not depend on
``SE``, so the scan inputs are checked in the functional mode too. It was stopped as well.

Buffering scan inputs cannot cure a skew of this size, so hold repair now leaves the scan inputs out
by a hold false path that exists only in the repair session, and repairs the rest at both corners.
The scan-input misses stay open, in both modes, and two fixes are possible: stitching each chain
within the registers of one clock gate where it can, and a tree that balances the gated branches
more finely (smaller macro clusters).

The fourth run repaired setup as before (+12.3 ps) and then found the functional hold misses alone::

   [INFO RSZ-0046] Found 2082 endpoints with hold violations.
       0 | ... | -90.906 | -31676.990 | port_result[83]_reg/D

These are the same skew seen from the data side, a register behind one gate feeding one behind
another. The worst functional miss on a port path was 32.6 ps (``ring_in_data[35]`` into
``ring_address[3]_reg`` at the fast corner).

The completed run
-----------------

The fourth run wrote ``cts.odb`` in 26 minutes on 8 threads. Hold repair inserted 3,375 BUFx2 of
the hold list and ended at +10.0 ps against its 10 ps margin, with the scan inputs left out. The
stage's own reports then read::

   worst slack max -102.6
   worst slack min -148.7
   tns max -2682.7
   Design area 42131 um^2 44% utilization.
   hold buffers in front of 2760 SRAM inputs: 8

.. list-table::
   :header-rows: 1

   * - figure
     - after detailed placement
     - after setup repair
     - end of stage
   * - setup WNS
     - -3.9 ps (ideal clocks)
     - +12.3 ps
     - -102.6 ps
   * - setup TNS
     - -13 ps
     - 0
     - -2,683 ps
   * - hold WNS, without scan inputs
     - not run
     - -90.9 ps
     - +10.0 ps (repair's last line)
   * - hold WNS, scan inputs
     - not run
     - -149.3 ps
     - -148.7 ps
   * - cell area
     - 41,257 um2
     - 41,300 um2
     - 42,131 um2

The setup that was lost after repair is on input ports. The worst path runs from ``p3_req_valid``
through four hold buffers, 130 ps of them, to ``u_merge_3.space_reg``, whose clock arrives at
586 ps while the port budget counts from the mean arrival at the port registers, 641 ps. The hold
buffers were put there for another register on the same input that is clocked late. With port
registers spread from 470 to 700 ps, an input cannot meet setup at the early ones and hold at the
late ones with the same budget, so the port paths close only when the tree does.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - port registers
     - mean arrival (ps)
     - earliest (ps)
     - latest (ps)
     - worst off the mean (ps)
   * - ``clk``
     - slow
     - 1,316
     - 636.5
     - 470.4
     - 700.0
     - 166.2
   * - ``clk``
     - fast
     - 1,316
     - 328.9
     - 246.1
     - 368.8
     - 82.8
   * - ``ring_clk``
     - slow
     - 118
     - 319.0
     - 165.0
     - 323.9
     - 154.0
   * - ``ring_clk``
     - fast
     - 118
     - 153.5
     - 74.8
     - 159.3
     - 78.6

The specification's bar for port registers on ASAP7 is 30 ps from the mean, or 5% of the period,
so both clocks miss it by a factor of three or more.

Decision
--------

The tree is the next work, before the global route stage: the gated branches must be balanced to
within about 30 ps, which also removes most hold buffers and the scan-input misses.

A probe of global routing alone (the first part of ``flow/grt.tcl``, without repair) was run on this
database. Its first routing left overflow, and it had run 11 of its 50 extra iterations after
15 minutes, about a minute each, when it was stopped, so no overflow figure or congestion map was
written. The layers had 26% to 32% of their resources blocked::

   M2         Horizontal    1816112       1306544          28.06%
   M7         Vertical      1898869       1282220          32.47%
   [WARNING GRT-0281] Net scan_en has a large fanout of 14810 terminals.
   [INFO GRT-0101] Running extra iterations to remove overflow.

The same session read -179.8 ps of setup slack (TNS -10.9 ns) on placement parasitics before
routing, against -102.6 ps at the end of the clock tree stage, because ``flow/grt.tcl`` does not set
the M5 clock-wire estimate that the clock tree stage uses. The placement in the picture above, with
slices 2 and 3 spread far from their SRAMs, and the unbuffered ``scan_en`` net are the first
suspects for the overflow.

Not checked
-----------

The fast-corner figures are the earliest arrivals that the report script reads with both corners
loaded. The first tree ran on 6 threads, because other checks shared the 8 cores at the time; the
completed run used 8. Setup at the fast corner and the shift mode were not reported separately.
