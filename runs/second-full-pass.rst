Second full pass: SRAM branch for both corners, chain ends off synchronizers
============================================================================

The flow of commit 8dfde50 on the RTL of commit 21345dd, from the clock tree on (the stages before it
are those of :doc:`cts-sram-branch`). Two changes since :doc:`first-full-pass`:

- Commit 488d370: the SRAM clock branch picks its tree net for both leads, about 60 ps at the slow
  corner and at least 30 ps at the fast one. At commit a13cabd it picked for the slow lead alone,
  and ten SRAMs were clocked after their registers at the fast corner (to -24.9 ps), with 14 hold
  buffers on SRAM inputs.
- Commit 281aa67: the clock tree's restitch ends no chain on a synchronizer's first stage. The first
  pass's chain 1 ended on ``u_regs.u_request_sync.stage_first_reg``, which fed ``scan_out[1]``, and
  signoff's crossings check failed it. The stitch at placement had judged the flop by the cell next to
  its D pin, which repair had made a buffer; the new test traces D through buffers and inverters.

Clock tree (4 threads)
----------------------

::

   scan chain end: u_regs.u_request_sync.stage_first_reg is a synchronizer's first stage; u_ternary.entry_next_hop\[120\]_reg ends the chain
   SRAM clock lead at the slow corner: 20 SRAMs, 31.5 to 140.1 ps, mean 91.3 ps
   hold buffers in front of 2760 SRAM inputs: 1
   worst slack max -85.2
   worst slack min 9.0
   tns max -2374.0
   Design area 43742 um^2 44% utilization.

The hold buffers on SRAM inputs fell from 14 to 1, though four SRAMs are still clocked after their
registers at the fast corner (to -12.6 ps). Why the pick left them short of 30 ps was not traced; its
cost also charges 1 ps for every 3 um between the tree net and the SRAM.
The `clk` port registers are 27.0 ps (slow) and 28.3 ps (fast) off their own mean. Setup after the tree
is 13.9 ps worse than at commit a13cabd (-71.3 ps), now on ``p2_req_valid`` into merge unit 2's
``entry_from_bin`` registers.

Global route (4 threads)
------------------------

::

   worst slack max -199.2      (before repair)
   tns max -20785.0
   worst slack min -47.3
   worst slack max -136.7      (after repair)
   worst slack min 3.5
   tns max -229.1
   Design area 43773 um^2 44% utilization.
   SRAM clock lead at the slow corner: 20 SRAMs, 3.0 to 198.1 ps, mean 131.6 ps
   hold buffers in front of 2760 SRAM inputs: 6

Zero overflow, 1,537,034 um of global wire. TNS after repair fell to a quarter of the first pass's
(-229.1 against -989.6 ps), but the worst path is 57 ps worse: from
``u_slice_1.g_queue[3].u_queue.read_pointer[2]_reg`` the last stage is a BUFx24 into 75.0 fF, with
215.1 ps of wire and 647.2 ps of slew at ``slice_result[220]_reg/D`` (-136.7 ps), the same wire across
the block as in :doc:`port-request-gate` (-79.3 ps there). The SRAM clock leads moved from 31.5 to
140.1 ps after the tree to 3.0 to 198.1 ps at global route, and the registers' mean arrival moved
30 ps later. The tree stage estimates clock wires with M5's values (``set_wire_rc -clock -layer M5``),
while the global route's parasitics follow the layers that it assigns. The large leads
cost the SRAM inputs their setup margin (``u_regs.clear_active_reg`` into two SRAMs of slice 3, -19.8
and -15.1 ps). The `clk` port registers are 32.9 ps (slow) and 33.6 ps (fast) off their own mean.

Detailed route (8 threads), stopped
-----------------------------------

The route stage started beside the first pass's sign-off run, which held 13 GB in its timing audit.
At 50% of the first pass (33 minutes, 14,198 violations, 32.3 GB) 3 GB of the 47 GB were left, and
the route would have needed about 5 GB more by 70% (:doc:`route-first-pass`). It was stopped by hand,
so that the sign-off run could finish; ``route.log`` ends::

       Completing 50% with 14198 violations.
       elapsed time = 00:33:31, memory = 30066.09 (MB).

The pace matched the first pass's (50% after 33 minutes there too). The clock-tree and global-route
databases of this run are kept in the build cache; the next run of the route stage is on the flow
that also repairs the scan enable's tree and buffers the scan outputs (below).

Third run: scan enable repair and scan output buffers (flow 6b3dedd)
--------------------------------------------------------------------

The clock tree and global route again, with commit 6b3dedd: electrical repair with ``scan_en`` free
of its case analysis, and a buffer at each scan output. At the tree (placement parasitics)::

   scan outputs: 16 port buffers added
   [INFO RSZ-0034] Found 42 slew violations.          (39 on the run above)
   [INFO RSZ-0038] Inserted 165 buffers in 42 nets.
   worst slack max -85.2
   worst slack min 9.0
   tns max -2374.0
   hold buffers in front of 2760 SRAM inputs: 1
   electrical: 0 slew or capacitance misses (report in cts_electrical.rpt)

At global route the repair found 33 more slew misses and inserted 51 buffers; no slew or capacitance
miss was left at the global route's estimate::

   worst slack max -126.7
   worst slack min -50.7
   tns max -19616.3
   Design area 43791 um^2 44% utilization.
   SRAM clock lead at the slow corner: 20 SRAMs, -31.6 to 205.7 ps, mean 141.6 ps
   hold buffers in front of 2760 SRAM inputs: 45
   electrical: 0 slew or capacitance misses (report in grt_electrical.rpt)

The tree came out as above to the picosecond. At global route the SRAM clock leads swung again, now
from -31.6 to 205.7 ps: ``u_filter_3``'s SRAM is clocked 31.6 ps after its registers, and its
write-data inputs miss hold by up to 50.7 ps (``table_request[71]_reg`` into ``wd_in``), while slice
3's SRAMs, 205.7 ps early, miss setup on their inputs (``u_filter_0.reset_q_reg``, -126.7 ps). Hold
repair had brought the SRAM inputs to +5.0 ps (223 buffers); the detailed placement and the incremental
global route after it moved the SRAM branch wires and took that back. TNS is 86 times the last run's.

Diagnosis: each SRAM's clock hangs on one long branch wire, whose delay the tree stage estimates with
M5's values and the global route with the layers and detours that it gives the wire. The two runs differ only
in sixteen port buffers and the repairs' buffers, and an SRAM's lead at global route moved by up to
74.5 ps between them (slice 3, sub-bank 1: 109.5 and 184.0 ps), and by up to 99 ps from the tree's
figure within one run (slice 3, sub-bank 2: 106.8 ps after the tree, 205.7 ps at global route). The
branch has to be picked again at global route, on the global route's parasitics, and its wires held
to the layers that the estimate assumes, before the route stage runs on it. This run's route has not
been started.
