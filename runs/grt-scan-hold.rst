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
