Closing run, detailed route to its end
======================================

The global-route database of flow 1bf203b (RTL 8b9771c; setup -193.6 ps at global route, no overflow,
:doc:`closing-cts`), the one whose first pass :doc:`closing-route-first-pass` mapped, was routed in detail to the
router's own end: ``flow/route.tcl`` of commit cacfa77 (the route stage's script, unchanged since 1bf203b) with
``ROUTE_END_ITER`` empty, on 8 threads, alone on the machine but for probes of 3 to 5 GB, in a scratch folder of its
own outside the build folder (the stage's stamp would have rebuilt the tree stage first, whose inputs had changed since).

Passes
------

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - elapsed
     - CPU time
     - memory after it, peak so far
   * - 0
     - 42,219
     - 42 min 37 s
     - 5 h 26 min
     - 35.0 GB, 37.5 GB
   * - 1
     - 7,426
     - 59 min 36 s
     - 7 h 37 min
     - 36.6 GB, 40.0 GB
   * - 2
     - 5,075
     - 43 min 30 s
     - 5 h 31 min
     - 35.6 GB, 40.0 GB
   * - 3
     - 114
     - 23 min 16 s
     - 2 h 56 min
     - 35.5 GB, 40.0 GB
   * - 4
     - 10
     - 3 min 12 s
     - 12 min
     - 35.5 GB
   * - 5 (guide tiles)
     - 5
     - 22 s
     - 33 s
     - 35.5 GB
   * - 6 (guide tiles)
     - 5
     - 3 s
     - 3 s
     - 35.5 GB
   * - 7 (stubborn tiles)
     - 0
     - 33 s
     - 3 min 47 s
     - 35.5 GB

::

   [INFO DRT-0198] Complete detail routing.
   Total wire length = 1529270 um.
   Total number of vias = 1429788.
   [INFO DRT-0267] cpu time = 21:46:57, elapsed time = 02:53:18, memory = 35506.50 (MB), peak = 40037.69 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The route converged: zero violations after eight passes in 2 h 53 min 18 s, and the whole stage with fill took
2 h 55 min 23 s and 41.0 GB of resident memory at its peak (``/usr/bin/time``). The first three passes rip up
every net in their tiles and took 2 h 26 min of it; from the fourth pass on, only tiles with violations were
routed again. Wire by layer: M2 277,255 um, M3 442,759, M4 342,537, M5 205,098, M6 226,476, M7 35,143 um (M1 and
M8 to M9 none). The router's DRC report after the last pass is empty; the router's reports after each pass are
kept in the run's folder, not committed.

Findings
--------

- The new floorplan routes: the 42,219 violations of the first pass, 83% of them in the open logic and led by M2
  end-of-line keep-outs, all cleared. The first full pass's floorplan had never been routed past its first pass, so
  "does not converge" was never shown there either.
- The route stage fits a session with room to spare only if it starts early: about three hours at 8 threads, and it
  needs 41 GB, so that neither the sign-off run (13 GB) nor a flow stage beside it fits in the 47 GB of this machine
  once its peak passes; probes of 3 to 5 GB ran beside it here with the route's memory at 35 to 40 GB.
- This database is not the closing run: its timing is that of flow 1bf203b (-193.6 ps at global route), and the
  tree and global route stages have changed since (:doc:`closing-timing-probes`). Extraction and the slack and RC
  correlation of this route are recorded below where they ran.

Extraction and correlation
--------------------------

The ECO stage's script (``flow/eco.tcl`` of commit cacfa77) ran on the routed database with ``ECO_ROUND`` 0: the
extraction in a session of its own (OpenROAD's ``extract_parasitics`` with the platform's rules), then the reports
before the round. A session of its own then read the database with the SPEF at both corners for the 2,000 worst
setup endpoints and the electrical report, and ``flow/correlate.py`` compared the extraction with the RC table and
with the global route's 200 worst endpoints (flow 1bf203b). No ECO round, fill check, GDS or sign-off run was made
on this database.

::

   worst slack max -204.9        (TNS -90,732.6 ps; table_request[140]_reg into u_slice_3's queue 0 head_row[3])
   worst slack min -26.6         (FF, scan input: u_slice_3.g_queue[0].u_queue.entry[110]_reg into entry[276]_reg)
   port registers: clk  slow  1310  801.4 mean  765.0 min  877.3 max  75.9 off the mean
   port registers: clk  fast  1310  420.8 mean  394.2 min  481.7 max  60.8 off the mean
   SRAM clock lead at the slow corner: 20 SRAMs, 25.7 to 121.7 ps, mean 77.4 ps
   electrical: 522 slew or capacitance misses

   layer     length um     R used   R fitted   ratio     C used   C fitted   ratio
   M2           277255      29.95      29.93    1.00     0.1875     0.2137    0.88
   M3           442760      31.33      31.29    1.00     0.1606     0.1434    1.12
   M4           342538      17.77      17.70    1.00     0.1855     0.2011    0.92
   M5           205098      18.62      18.64    1.00     0.1663     0.1567    1.06
   M6           226476      11.37      11.46    0.99     0.1916     0.2011    0.95
   M7            35143      12.01      12.03    1.00     0.1847     0.1608    1.15
   via term fitted: 17.54 ohm a via
   C of a net, fitted against extracted: mean error -0.011 fF, correlation 0.987
   RC CHECK FAIL: M2 C -12%, M3 C +12%, M4 C -8%, M5 C +6%, M7 C +15% off the fit (bar 5%)
   setup slack of 199 of the 200 worst endpoints at global route, extracted minus global route: mean -29.2 ps,
   standard deviation 27.9 ps, least -93.3 ps, most 128.6 ps, correlation 0.563, 47% within 25 ps
   SLACK CHECK FAIL: at least 90% of the endpoints and the mean within 25 ps

- R: the table fitted to the first full pass's extraction holds within 1% on every layer of this route.
- C: the table lies 6 to 15% off this route's fit on M2, M3, M5 and M7, alternately low on the horizontal layers
  (M2, M4, M6) and high on the vertical ones. The first full pass's fit came from a route that had not converged
  (33,691 violations after its only pass, shorts among them); this one is clean. The refit is not yet committed:
  the table is an input of every stage from the scan stage on, so it goes in with the next full build.
- Slack: the extracted slack lies 29.2 ps below the global route's on average over the 200 worst endpoints, and
  only 47% lie within 25 ps, against the 90% that ``flow/correlate.py`` holds. The global route stage's setup
  margin (``GRT_SETUP_MARGIN_PS`` 0) does not cover that mean; the margin table is to be set from it on the closing
  run.
- The ``clk`` port registers lie 75.9 ps off their mean at SS on the routed block, as after this database's tree
  and global route (77.1 and 77.3 ps, :doc:`closing-cts`): its tree is the one from before the re-hang of late
  leaves, so routing did not move them much.

.. image:: closing-route-end-routed.png

The routed block, signal wires on M2 to M7 over the cell and SRAM outlines (``flow/picture_routed.py`` on the DEF
of this database).
