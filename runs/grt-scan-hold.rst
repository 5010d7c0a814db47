Global route stopped by an open scan input
==========================================

The global-route stage on the clock-tree database of the frozen RTL (commit eb90df4, run B of
:doc:`cts-enables` rebuilt with the trim script of commit 2b69568, 4 threads) stopped in hold repair::

   [INFO RSZ-0059] Removed 27 buffers.
   [INFO RSZ-0049] Cloned 18 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [ERROR ODB-0440] Attempt to connect iterm lane_probe\[273\]_reg/SI to a null net

In the clock-tree database that SI pin is driven by ``scan_hold_57``, a hold buffer that the
clock-tree stage had put in front of it. Setup repair at global route had just removed 27 buffers,
and the SI pin had no net when the scan hold repair came to it; that ``scan_hold_57`` was among the
removed buffers is inferred, not checked, since the stopped session wrote no database. Setup repair
at global route started from -306.7 ps and ended at -28.9 ps (TNS -286.0 ps, 30 endpoints).

Fix
---

The first fix marked the scan hold buffers do-not-touch. The clock-tree stage then stopped in hold
repair, on a net whose only other load was such a buffer::

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'slice_result\[111\]_reg/QN'.

so the mark was taken off again. Setup repair at global route and in the ECO round now runs with
``-skip_buffer_removal``, and the scan hold repair stops with a plain error naming the pin if any SI
pin has no net when it starts.
