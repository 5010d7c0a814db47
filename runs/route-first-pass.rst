First routing pass of the full flow
===================================

The route stage, on the global-route database of :doc:`grt-scan-hold` (frozen RTL eb90df4, five gate
families barred, flow of commit 08ec281, 8 threads), ran the detailed route's first pass alone
(``ROUTE_END_ITER`` 0: a second pass was on pace for about three hours on an older netlist,
:doc:`route-density`, more than a build can spare before sign-off). The pass ended after 1 hour 43 minutes::

       Completing 80% with 20879 violations.
       Completing 90% with 20879 violations.
       Completing 100% with 25271 violations.
   [INFO DRT-0199]   Number of violations = 33505.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    486      0    378      0     80      0     27      0
   EOL                  0   2013      0    363      0    182      0     16      0      6      0      0
   Metal Spacing      292    864      0   1975      0    779      0    173      0     37      0      4
   Recheck             12   4069      0   2882      0   1015      0    223      0     31      0      2
   Short                0   3297    121    810     17    635     42    148     15    179      2     12
   eolKeepOut           0  10086      0   1319      0    767      0     92      0     54      0      0
   [INFO DRT-0267] cpu time = 11:47:04, elapsed time = 01:43:31, memory = 35549.27 (MB), peak = 37918.56 (MB)
   Total wire length = 1326091 um.
   Total number of vias = 1322159.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   [ERROR DPL-0050] No fillers found for RVTN.

33,505 violations against 42,308 on the RTL of commit 2ccfcf0 with the five gate families
(:doc:`route-pin-access`), 21% fewer. The M2 end-of-line keep-out, still the largest kind, fell from
15,783 to 10,086; shorts on M2 from 3,633 to 3,297.

Cause and fix
-------------

The stage filled the rows with the first threshold-voltage group's fillers alone (LVT). The detailed
placer fills a gap with fillers of its neighbours' group and stopped at the first RVT gap. The
script wrote its database only after fill, so the routed result was lost.

The route and ECO stages now pass the fillers of every group (commit a17f02d). On the same
global-route database a test of fill alone placed 1,056,122 fillers and passed ``check_placement``.
The route stage also writes ``route_unfilled.odb`` right after the detailed route, so that a failure
after it keeps the route.

Second run
----------

The route stage ran again on the global-route database of :doc:`port-request-gate` (RTL of commit
21345dd, flow of commit 2a906c8, 8 threads) and wrote ``route_unfilled.odb`` and ``route.odb``::

       Completing 100% with 25285 violations.
   [INFO DRT-0199]   Number of violations = 33691.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    507      0    439      0     43      0      7      0
   EOL                  0   1998      0    365      0    203      0     27      0      2      0      0
   Metal Spacing      283    826      0   2171      0    876      0    230      0     15      0      0
   Recheck             14   4288      0   2940      0    963      0    159      0     32      0     10
   Short                0   3197    113    762     25    587     50    217      3     65      2      8
   eolKeepOut           0   9990      0   1274      0    873      0    115      0     12      0      0
   [INFO DRT-0267] cpu time = 11:46:51, elapsed time = 01:34:01, memory = 35533.26 (MB), peak = 38156.51 (MB)
   Total wire length = 1325353 um.
   Total number of vias = 1341083.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   [INFO DPL-0001] Placed 1059352 filler instances.

The stage ended without error. The router's DRC report holds 31,427 violations where its log counts
33,691, the same kind of gap as on RTL 2ccfcf0 (33,736 against 42,308). The ECO stage, the final
stage, the GDS and the sign-off run followed on this database in :doc:`first-full-pass`. Since commit
a13cabd changes the clock-tree stage, the make targets at later commits rebuild from the clock tree;
this database belongs to the flow of commit 2a906c8.
