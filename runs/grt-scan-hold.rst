Global route stopped by the scan hold repair
============================================

The global-route stage stopped in hold repair twice, first on the clock-tree database of the frozen
RTL (commit eb90df4, run B of :doc:`cts-enables` rebuilt with the trim script of commit 2b69568, 4
threads)::

   [INFO RSZ-0059] Removed 27 buffers.
   [INFO RSZ-0049] Cloned 18 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [ERROR ODB-0440] Attempt to connect iterm lane_probe\[273\]_reg/SI to a null net

and then on that of :doc:`cts-barred-cells` (commit a845887), after a setup repair that removed no
buffer::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [ERROR ODB-0440] Attempt to connect iterm port_result\[342\]_reg/SI to a null net

Cause
-----

The scan hold repair named its buffers and nets ``scan_hold_N`` and ``scan_hold_N_net`` with a
count that started at 1 in every stage. At global route the names of the clock-tree stage's buffers
were taken, ``odb::dbNet_create`` returned no net for a taken name, and the SI pin was then connected
to it. In the clock-tree database ``lane_probe[273]_reg/SI`` is driven by ``scan_hold_57``, one of
those names.

Two wrong fixes came first, on the guess that setup repair had removed a scan hold buffer: marking
the buffers do-not-touch, which stopped hold repair in the clock-tree stage on a net whose other load
was such a buffer::

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'slice_result\[111\]_reg/QN'.

and setup repair with ``-skip_buffer_removal``, which gave the second stop above. Both are taken
out again.

Fix
---

The scan hold repair takes the next name that neither an instance nor a net of the database holds,
and stops with a plain error naming the pin if any SI pin has no net when it starts. In the clock-tree
stage, the first to add scan hold buffers, the names and so the result stay as before. With this fix the
global-route stage passed hold repair on the clock-tree database of :doc:`cts-barred-cells` and then
stopped in legalization (:doc:`route-barred-cells`).

Global route with incremental routing first
-------------------------------------------

With incremental routing started before the repairs (commit 3072898), the stage ran through on the
clock-tree database of :doc:`cts-barred-cells`, rebuilt at commit dfcb537 with 4 threads (the clock
tree gave the same figures again: -166.3 ps, hold +10.0 ps). The global route before repair had zero
overflow and 1,536,400 um of wire. Then::

   worst slack max -306.2
   tns max -31966.6
   worst slack min -100.8
   [INFO RSZ-0038] Inserted 59 buffers in 45 nets.
   [INFO RSZ-0094] Found 569 endpoints with setup violations.
   [INFO RSZ-0051] Resized 718 instances: 237 up, 0 up match, 0 down, 481 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   scan input hold pass 0: 21 SI pins under 5.0 ps, 45 buffers at 12.0 ps each
   scan input hold pass 1: 10 SI pins under 5.0 ps, 43 buffers at 5.6 ps each
   [INFO RSZ-0032] Inserted 40 hold buffers.
   worst slack max -129.8
   worst slack min 4.3
   tns max -881.7
   Design area 43582 um^2 44% utilization.

Legalization after repair moved cells by 3.0 um at most. The worst endpoint is still port 3's
request gate enable behind the input port ``p3_req_valid``. The port registers of ``clk`` lie 24.5 ps
(SS) and 27.0 ps (FF) off their mean, the SRAMs are clocked 29.1 to 120.2 ps (mean 60.6 ps) before
the registers that drive them, and no hold buffer stands on an SRAM input.
