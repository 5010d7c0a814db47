First clock tree
================

The clock tree stage (``flow/cts.tcl``) was first run on the detailed placement of the CI run
(:doc:`ci-supply`, RTL of commit 2ccfcf0). It builds the ``clk`` and ``ring_clk`` trees from
BUFx4, BUFx8 and BUFx12 of the LVT group with clock wires estimated on M5, hangs the twenty SRAM
clock pins on the register tree through a buffer each, reads the SDC again with the tree built, and
repairs setup at the slow corner and hold at both corners. Three runs were stopped or failed before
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
made no pass after 16 minutes and was stopped. Buffering scan inputs cannot cure a skew of this size,
so hold is now repaired in the functional mode only, where the worst miss was 32.6 ps (at the fast
corner, ``ring_in_data[35]`` into ``ring_address[3]_reg``). The shift-mode hold misses stay open, and
two fixes are possible: stitching each chain within the registers of one clock gate where it can,
and a tree that balances the gated branches more finely (smaller macro clusters).

Not checked
-----------

This run did not reach a database, so hold buffers on the SRAM inputs were not counted. The
fast-corner figures are the earliest arrivals that the report script reads with both corners loaded.
The first tree ran on 6 threads, because other checks shared the 8 cores at the time.
