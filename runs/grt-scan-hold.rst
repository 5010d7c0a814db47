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

The scan hold repair marks its buffers do-not-touch, so that later repair keeps them, and it stops
with a plain error naming the pin if any SI pin has no net when it starts. Not yet run again.
