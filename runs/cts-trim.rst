Clock trim and scan order
=========================

The second clock tree stage keeps the tree builder's settings of :doc:`cts-first` and adds three
steps around it: a buffer tree for ``scan_en`` before the tree, a trim of the early clock branches
after it, and a new order of the scan chains by clock leaf net. It ran on the detailed placement of
:doc:`ci-supply` (RTL of commit 2ccfcf0) on 8 threads.

Where the spread came from
--------------------------

Each of the 317 clock gates of ``clk`` was read on the first tree with its own branch: the gate's
clock pin arrival and the arrivals at its registers. The gates' clock pins arrived from 411 to 654 ps
at the slow corner, and their registers from 550 to 737 ps. The tree builder had put 95 delay buffers
into the gated branches, and some of them made their branch the latest of the block::

   u_slice_2.g_compare[0].u_return_gate   29 registers   gate at 411.9 ps   registers 551 to 585 ps
   u_slice_1.g_queue[3].u_queue.u_head_gate   10 registers   gate at 653.6 ps   registers at 737 ps

The options ``-balance_levels``, ``-delay_buffer_derate 0`` and ``-macro_clustering_size 2`` gave the
same tree (95 delay buffers, 587 to 692 ps for 90% of the flip-flops). ``-macro_clustering_size 1``
crashed the tree builder (signal 11 in ``writeDataToDb``).

Trim
----

``flow/trim.tcl`` reads every flip-flop's clock arrival at the slow corner, takes the 85th percentile
as the target (667.5 ps for ``clk``), and puts chains of BUFx4 in front of the early clock pins of
each leaf net, at most 12 pins a chain. Port registers are also raised to within 40 ps of the latest
port register. The first pass assumes 40 ps a buffer and rounds down. The passes after it use the
delay that the last pass measured (30.7 and 28.7 ps). Clock gates are left out, because a gate's own
clock pin runs a branch delay ahead of its registers. A first version counted the gates with the
port registers and delayed whole gated branches by 130 ps, which put 432 registers after 740 ps.

Scan order
----------

With the trim in place, hold repair still found 10,363 endpoints, worst -93.0 ps on
``u_slice_0.g_queue[1].u_queue.entry[85]_reg/SI``. The chains were stitched by location, so
neighbours hang on different leaf nets, and each link carries the skew between them and 5% derate on
both unshared branches of about 340 ps at the fast corner. ``flow/restitch.tcl`` keeps each chain's
flip-flops, its first and its last, and orders the rest by clock leaf net, with leaf groups in 20 um
bands. 11,724 of 14,474 links now share their leaf net, and 343 buffers that repair had put on the
old links were left without loads and removed. On the trimmed tree, before repair::

   before:  SI hold misses 3518 worst -43.5 ps; D hold misses 1140
   after:   SI hold misses 674 worst -42.3 ps; D hold misses 1136

Results
-------

The stage wrote ``cts.odb`` in 29 minutes. Setup repair took the worst slack from -203.3 ps (a clock
gate's enable in the register block) to +2.6 ps. Hold repair, now with the scan inputs, found 3,028
endpoints within its 10 ps margin, worst -88.2 ps, and ended at +10.0 ps with 5,769 BUFx2. The
legalisation after it moved cells by 0.3 um on average and left::

   worst slack max -54.1
   worst slack min 5.0
   tns max -1296.5
   Design area 42550 um^2 44% utilization.
   hold buffers in front of 2760 SRAM inputs: 0

.. list-table::
   :header-rows: 1

   * - figure
     - :doc:`cts-first`
     - this run
   * - setup WNS at the end of the stage
     - -102.6 ps
     - -54.1 ps
   * - setup TNS
     - -2,683 ps
     - -1,297 ps
   * - hold WNS
     - -148.7 ps (scan inputs left out of repair)
     - +5.0 ps (every endpoint)
   * - hold buffers
     - 3,375
     - 5,769
   * - hold buffers on SRAM inputs
     - 8
     - 0
   * - SRAM lead over its registers, slow corner
     - 5.5 to 131.8 ps, mean 62.0
     - 19.6 to 74.9 ps, mean 47.5
   * - ``clk`` port registers, worst off the mean, slow / fast
     - 60.4 / 38.4 ps
     - 17.8 / 15.6 ps
   * - ``ring_clk`` port registers, worst off the mean, slow / fast
     - 14.6 / 9.5 ps
     - 14.5 / 9.4 ps
   * - ``clk`` insertion delay at the port registers, slow / fast
     - 639.7 / 330.4 ps
     - 664.4 / 342.2 ps
   * - cell area
     - 42,131 um2
     - 42,550 um2

The port-register figures of :doc:`cts-first` are given here as ``flow/check_clock.tcl`` reads that
database, with clock gates left out. The record of that run counted the gates' own clock pins too
(166.2 ps off the mean). The check fails on that database and passes on this one.

The setup that the legalisation lost lies on input ports that feed a clock gate's enable and a
register. Hold repair put two BUFx2 (79 ps at the slow corner) on the shared input net of
``p3_rsp_ready`` for a register, and the same net reaches ``u_merge_3.u_response_gate``, whose clock
pin runs 186 ps ahead of the port budget's reference register::

   500.0 1170.3 ^ input external delay
    44.0 1236.5 ^ hold24333/Y (BUFx2_ASAP7_75t_R)
    35.2 1292.2 ^ hold24334/Y (BUFx2_ASAP7_75t_R)
     0.9 1445.4 ^ u_merge_3.u_response_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
         1484.3 ^ u_merge_3.u_response_gate.u_cell/CLK (ICGx1_ASAP7_75t_R)
   -54.1   slack (VIOLATED)

Not checked
-----------

The shift mode was not timed in this stage. The crash of ``-macro_clustering_size 1`` was not
reported further. The trim raises insertion delay at the early registers only, and the clock power
that its 1,873 buffers add was not measured.
