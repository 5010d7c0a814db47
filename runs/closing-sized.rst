Closing run with sized clock gates, from the tree stage to the final stage
==========================================================================

The second closing build (RTL 8b9771c) was built by ``make flow`` in a build folder of its own, which took the
stages up to detailed placement from the first closing build (:doc:`closing-routed`, the same inputs and
stamps). The tree and global route stages ran the flow of commit cf1dd71: the clock gates sized for the wire to
their branch buffer and their input nets split (:doc:`closing-cts-gates`), the re-hang's wire held to 80 um
(commit bb1447d), and setup margins of 40 ps at both stages from the margin table of the first closing build. The
route and the first ECO round ran the same flow; the second ECO round (``eco2``) and the final stage ran the
flow of commit 56b56fa, which adds that round. The make that began at the tree stage read the Makefile of commit
cf1dd71 and stopped at the final stage, which already read the second round's database; a second ``make flow``
at commit 56b56fa found every stage up to the first ECO round up to date by its stamps and ran the second round
and the final stage. The route and the ECO rounds ran on 8 threads, the other stages on 4. Slack is at SS, hold
the worst of SS and FF, on extracted parasitics unless named otherwise.

Tree and global route
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - first closing build (flow 739ad32)
     - this build
   * - clock gates sized
     - none
     - 102 of 300 (ICGx1 of LVT to ICGx6p67DC), every one under 40 ps at its output; their input nets split
       with 31 buffers
   * - re-hang
     - 230 um wire at the worst
     - 28 leaves and gates, each wire at most 80 um
   * - ``clk`` registers' mean arrival at SS after the tree
     - 682.1 ps
     - 624.4 ps (trim target 624.0 ps, 3,488 trim buffers)
   * - port registers off their mean after the tree, SS and FF
     - 17.8 and 25.8 ps
     - 16.2 and 25.5 ps
   * - setup after the tree
     - -38.1 ps (TNS -952 ps), margin 20 ps
     - -22.4 ps (TNS -353 ps), margin 40 ps
   * - global route before repair
     - -92.3 ps
     - -45.0 ps (TNS -3,025 ps)
   * - setup after global route
     - -15.5 ps (TNS -288 ps), margin 0
     - -32.8 ps (TNS -869 ps), margin 40 ps
   * - hold after global route
     - +3.3 ps
     - +5.0 ps
   * - overflow
     - 0
     - 0
   * - hold buffers on the 2,760 SRAM inputs, tree and global route
     - 9 at the end
     - 0 and 4
   * - SRAM clock lead at SS after global route
     - 69.7 to 130.5 ps (final)
     - 38.3 to 117.3 ps; at FF as low as -48.0 ps (``u_slice_0.u_subbank_2``)
   * - design area after global route
     - 44,060 um2
     - 43,894 um2
   * - stage times
     - not recorded here
     - tree 26 min, global route 23 min

The tree's 200 worst endpoints lost 25.2 ps on average at global route before its repair (195 of 200 found,
standard deviation 12.7 ps), against 40.2 ps on the first closing build: the margin of 40 ps covers it. The
worst path at global route is the input budget of ``p3_rsp_ready`` into ``u_merge_3``'s response registers
(-32.8 ps), whose reference register lies 19 ps after the mean clock arrival at global route, then
``table_request[140]_reg`` into slice 3's queue 1 heads (-31.6 ps).

Route
-----

The detailed route converged on its own in seven passes, 36,537, 5,745, 4,136, 79, 12, 12 and 0 violations, in
1 h 1 min 24 s on 8 threads with a peak of 37.2 GB, and no antenna violation.

Extraction before the ECO rounds
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - first closing build
     - this build
   * - setup
     - -164.9 ps (TNS -42,284 ps)
     - -129.7 ps (TNS -10,077 ps), 444 endpoints
   * - hold
     - -109.0 ps
     - -46.1 ps
   * - slew and capacitance misses (resizer's report)
     - 590
     - 439
   * - ``clk`` registers, mean at SS, and port registers off it at SS and FF (flow's report)
     -
     - 637.6 ps; 23.8 and 28.3 ps
   * - SRAM clock lead at SS
     - 69.9 to 129.4 ps
     - 46.4 to 141.4 ps

The worst path, ``table_request[140]_reg`` into ``u_slice_3.g_queue[1].u_queue.head_row[7]_reg``, has 117 ps of
clock skew against it: the launch register's clock comes through ``u_regs.u_command_gate`` at 681.6 ps, behind a
clock wire buffer of 100.8 ps (``wire26624``), and the queue head register's at 564.7 ps, 73 ps before the mean,
at the end of a trim chain of eight BUFx4. The skew was already 105 ps at global route, where the path had
-31.6 ps; its data path took 878 ps there and 964 ps once extracted, most of it on two long-wire buffers
(``place19148``, BUFx24, 129.8 to 159.8 ps, and ``place19930``).

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - figure
     - first round (on the route)
     - second round (on the first round's route)
   * - setup before the round (extracted)
     - -129.7 ps, TNS -10,077 ps
     - -131.6 ps, TNS -10,153 ps
   * - setup after the round's repairs, as the resizer estimates it
     - -119.3 ps, TNS -1,118 ps
     - -113.8 ps, TNS -1,042 ps
   * - hold before the round
     - -46.1 ps
     - -19.4 ps
   * - slew and capacitance misses before the round, and as estimated after its repairs
     - 439 and 77
     - 204 and 117
   * - cells added or resized
     - 425 (81 slew buffers, 171 resized, 7 clones, 37 hold buffers)
     - 184 (12 slew buffers, 150 resized, 1 clone, 11 hold buffers)
   * - detailed route of the changes
     - stopped on a pin without an access point (DRT-1231, a scan enable pin in slice 1's queue 2), the scan
       enable net's wires destroyed and the route run again: 6,810 violations after its first pass, then 233 from
       the 10th pass to the 64th, where the router stopped; 233 violations left
     - 3,410, 138, 80, 14, 14 and 0 violations in six passes, 31 min 48 s, 41.9 GB at peak: the first round's
       233 violations were cleared with the second round's changes
   * - stage time
     - 1 h 10 min (14:15 to 15:25)
     - 40 min (15:25 to 16:05)

The first round's repairs read -119.3 ps and a TNS of -1,118 ps, and the extraction of its route read -131.6 ps
and -10,153 ps: on this build the round did not move setup once routed, while hold went from -46.1 to -19.4 ps
and the slew and capacitance misses from 439 to 204. The resizer loses the extracted parasitics of every net
whose driver it resizes or buffers, and judges those nets without wires (EST-0027), so its estimate of setup is
far from the route's. The 233 violations that the first round's route left are 88 shorts, 58 end-of-line
keep-outs, 47 cut spacings, 26 metal spacings, 13 end-of-line spacings and one cut short, spread over the block
on the round's new nets and their neighbours.

The second round's repairs again read far better than the route gave: the final stage's extraction of its route
reads -119.9 ps and a TNS of -6,273 ps against the round's estimate of -113.8 ps and -1,042 ps. Its hold repair
held: -0.3 ps once routed.

Final stage
-----------

The final stage (16:05 to 16:09 with the GDS) extracts the second round's route and reports:

.. list-table::
   :header-rows: 1

   * - figure
     - first closing build
     - this build
   * - setup
     - -127.1 ps (TNS -31,449 ps)
     - -119.9 ps (TNS -6,273 ps)
   * - hold
     - -14.8 ps
     - -0.3 ps (``u_slice_2.g_queue[0].u_queue.entry[90]_reg``)
   * - slew and capacitance misses (resizer's report)
     - 164
     - 73
   * - design area
     - 44,144 um2
     - 43,924 um2
   * - ``clk`` registers' mean arrival at SS, and port registers off it at SS and FF (flow's report)
     - 704.2 ps; 22.1 and 22.5 ps
     - 640.3 ps; 24.2 and 28.4 ps
   * - SRAM clock lead at SS
     - 69.7 to 130.5 ps
     - 44.2 to 139.8 ps
   * - hold buffers on the 2,760 SRAM inputs
     - 9
     - 4

The worst setup path is still ``table_request[140]_reg`` into slice 3's queue 1 heads, with the clock skew and
long wires above.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=11`` on the final database and GDS took 41 min 32 s (2,492 s,
the routing check last) and renewed ``runs/signoff.csv`` (setup -0.119893 ns, hold -0.000256 ns, 116.2 mW,
15,713 um2 of cells, 1,486,690 um of wire)::

   SIGNOFF OPEN lpm (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - first closing build
     - this build
   * - setup, func, SS
     - -127.05 ps, 883 endpoints, 32.65 ns in all
     - -119.89 ps, 247 endpoints, 6.49 ns in all
   * - hold, worst corner
     - -14.8 ps at FF, 37 endpoints
     - -0.256 ps at FF, 5 endpoints (``lane_probe[34]_reg`` into ``u_slice_2.g_queue[0].u_queue.entry[90]_reg/D``)
   * - clock slew at TT (limit 60 ps)
     - 88.7 ps, 243 of 14,636 pins
     - 79.4 ps at ``u_slice_0.g_queue[2].u_queue.entry[376]_reg/CLK``, 94 pins
   * - port registers off their mean (bar 50 ps)
     - 42.1 ps at SS
     - 35.9 ps at SS, 25.6 at TT, 27.6 at FF (pass)
   * - slew (limit 0.32 ns), pins over at SS, TT, FF
     - 80, 50, 112
     - 33, 41, 68 (worst 0.35 ns at SS)
   * - static IR drop (limit 3%)
     - VDD 1.58%, VSS 1.97%
     - VDD 1.57% (11.0 mV at ``u_slice_3.u_subbank_3``), VSS 1.73% (12.1 mV)
   * - power at TT on the workload
     - 118.4 mW
     - 116.2 mW
   * - routing, DRC, LVS, crossings, goals
     - pass
     - pass (die 99,625 um2)

Own checks
----------

``make final-checks`` (5 min 22 s, run again after the scan models of commit 424ddb3; the first run stopped in the
scan shift simulation on ICGx5p33DC_ASAP7_75t_L, which had no model): CHECK PASS (53.2% of the L, SLVT 13.4% of
106,222 cells, sixteen chains with 14,632 scan flip-flops), SCAN PASS, XCHECK PASS, MARGIN CHECK PASS; CLOCK FAIL
(35.9 ps at SS against the bar of 30 ps, 27.6 ps at FF), RC CHECK FAIL and SLACK CHECK FAIL:

.. code-block:: text

   RC CHECK FAIL: M2 C -10%, M3 C +13%, M4 C -8%, M7 C +12%, clock estimate R -15%, clock estimate C -9% off the fit (bar 5%)
   setup slack of 182 of the 200 worst endpoints at global route, extracted before the ECO round minus global route: mean -33.6 ps, standard deviation 30.0 ps, least -127.2 ps, most 8.3 ps, correlation 0.335, 41% within 25 ps
   SLACK CHECK FAIL: at least 90% of the endpoints and the mean within 25 ps
   stage          against                          endpoints  mean ps  sd ps  10% ps margin ps  verdict
   placement      clock tree before repair            43/200   -272.5  165.4  -478.3      none  sets no margin
   clock tree     global route before repair         195/200    -25.2   12.7   -40.9        40  covered
   global route   extraction before the ECO round    182/200    -33.6   30.0   -71.6        40  covered
   MARGIN CHECK PASS: each stage's setup margin covers its mean loss at the next stage

Hand-off views
--------------

``make views views-check`` on the final database passed: 865 pins on their edges and layers, the abstract
obstructed over the L and clear in the notch, every port with a budget and an arc, the models' port margins
positive (setup at SS at least 111.6 ps at ``p3_rsp_ready``, hold at FF at least 7.0 ps at ``ring_in_data[21]``,
estimates), and OpenSTA on the netlist, SPEF and SDC reading the final stage's -119.9 ps and -0.3 ps. The models
state a mean clock arrival from the pin of 549.0, 418.4 and 343.1 ps for ``clk`` at SS, TT and FF. ``make
views-fault`` was not run on these views.

Routed picture: runs/closing-sized.png (signal wires on M2 to M7).

What is left
------------

Setup misses by 119.9 ps on a path whose clock skew (117 ps) was already in place at global route, and the ECO
rounds do not mend setup once routed. The next steps are useful skew for that path at the tree stage (the command
gate's launch earlier or the queue heads' capture later), and parasitics in the ECO round that keep the
extraction of nets whose drivers the resizer changes.
