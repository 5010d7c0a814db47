Fifth closing build: ECO rounds with the scan-enable nets routed again, and sign-off
=====================================================================================

The fifth closing build (:doc:`closing-margins`, flow of commit 0b03d51 up to the route, RTL 8b9771c) had stopped
in its first ECO round, whose detailed route met register SE pins without an access point (DRT-1231) three times.
This record covers the probe that found a route that passes, the flow change that followed (commit 752bc87), the
two ECO rounds and the final stage that ran with it from the same route database, the fault that the second round
then showed in the useful skew and its repair (commit edcd9f1), and the rounds run again with that repair. Slack is at SS, hold the worst of SS and FF, on extracted parasitics unless named
otherwise. The rounds ran on 8 threads.

Probe: every scan-enable net routed again
-----------------------------------------

The three pins that had stopped the route belonged to scan-enable nets that the round had not changed, and each
retry with the named net's wires destroyed met a new such pin (:doc:`closing-margins`). The probe read the
legalized database of the round as commit f0aa4e3 writes it (``eco_legal.odb``: 109,214 nets, 109,212 with
guides from the round's incremental global route, 107,423 with wires), destroyed the wires of all 1,028 nets that
reach an SE pin, and ran the detailed route on 8 threads:

- pin access as before (1 min 38 s); the first pass completed with 14,615 violations in 17 min and met no pin
  without an access point, where the round's first attempt had stopped at 10% of that pass;
- the second pass had reached 60% (11 min) without a stop when the probe was ended, to give the ECO stage's own
  route the memory (38.9 GB at peak; the two routes side by side do not fit in 48 GB).

Commit 752bc87 makes that part of every ECO round: the scan-enable nets' wires are destroyed with the changed
nets', after the round's legalization and before the end of the incremental global route. The retry on DRT-1231
stays in the flow as a fallback.

First ECO round
---------------

The round repeated its repairs exactly as in :doc:`closing-margins` (207 clock pins over 57 ps with 1 driver sized
and 42 repeaters, 230 registers later and 85 earlier, 90 slew buffers, 115 hold buffers, 178 scan-input buffers
for the 5 ps margin; 949 cells added or resized, 342 clock nets with moved loads). Its estimate after the repairs
read -62.4 ps (``u_slice_3.g_queue[1].u_queue.head_row[7]_reg/D``), on nets judged without their wires
(EST-0027).

Its detailed route, with the 1,028 scan-enable nets among those routed again, converged in one attempt:

.. code-block:: text

   violations by pass: 14,615  1,478  827  39  3  3  0
   43 min on 8 threads, 42.2 GB at peak

On its extraction (read by the second round before its repairs):

.. list-table::
   :header-rows: 1

   * - figure
     - route, before the first round
     - after the first round
   * - setup
     - -145.5 ps, TNS -8,290 ps
     - -112.3 ps, TNS -7,010 ps
   * - hold
     - -50.3 ps
     - -54.3 ps
   * - slew or capacitance misses
     - 573
     - 205
   * - SRAM leads at SS
     - 67.9 to 146.2 ps
     - -65.7 to 127.6 ps
   * - ``clk`` port registers, farthest from their mean
     -
     - 29.3 ps at SS, 36.2 ps at FF

Two SRAMs now lag their registers: ``u_slice_3.u_subbank_0`` by 65.7 ps at SS and 72.2 ps at FF, and
``u_slice_2.u_subbank_3`` by 39.2 and 49.4 ps. Both clock pins had repeaters put in front of them by the round's
clock slew repair (``eco_clock_slew.rpt``: their branch buffers, BUFx12, had no larger size, and the pins read
167.5 and 115.7 ps of slew at SS). The branch buffer stands at the tree net's pin nearest the SRAM, and the
repeater is legalized where rows are free, so the repair trades the pin's slew for the SRAM's lead, as on the
fourth closing build.

Second ECO round
----------------

The second round at commit 752bc87 read the first round's extraction, then:

- clock slew: 15 pins over 57 ps, 7 drivers sized and 13 repeaters;
- useful skew: 103 registers later (83 buffers), 9 earlier, among them
  ``u_slice_3.g_queue[0].u_queue.read_pointer[1]_reg``, 77.0 ps earlier at SS and 40.0 ps at FF
  (``eco2_skew.rpt``);
- electrical: 10 buffers on 17 nets; scan inputs: 152 buffers under 0 ps and 75 more for the 5 ps margin;
- hold: 941 endpoints, the worst ``u_port_2.request_held_reg/D`` at -77.1 ps on the round's estimate, mended
  with 1,932 hold buffers (+0.3% area);
- 2,278 cells added or resized, 136 clock nets with moved loads; the route converged in one attempt:

.. code-block:: text

   violations by pass: 11,652  1,377  774  35  3  3  0
   40 min on 8 threads, 42.2 GB at peak

That register was the SDC's reference for the port budgets. The SDC (its ``at_mean_arrival``, from the signoff
command's SDC helpers) takes the register whose clock arrival lies nearest the mean of all registers, once, when the
SDC is read, and every input and output delay of the ``clk`` ports counts from that register's clock pin. A probe
that read the first round's database as the second round does found that register chosen, at 627.5 ps at SS and
328.1 ps at FF with the extraction. Moving it 40 ps earlier at FF moved every input port's data 40 ps earlier
against its registers, which is the hold that the round then mended. The first round's reference on the route
database, ``u_merge_0.g_entry[2].entry_outcome[16]_reg``, is in neither of its skew or clock slew reports, so the
first round did not move it.

Final stage and sign-off
------------------------

The final stage read the SDC again and took ``u_slice_2.g_queue[1].u_queue.entry[113]_reg`` (648.0 ps at SS) as the
reference, so the hold buffers on the port inputs stood as pure delay:

.. list-table::
   :header-rows: 1

   * - figure
     - final database at commit 752bc87
   * - setup
     - -188.9 ps, TNS -32,698 ps; 604 endpoints of the ``clk`` group miss, 508 of them in the port and merge units
       (``u_merge_0.space_reg/D`` from ``p0_req_valid`` through four hold buffers; ``u_port_0.request_key[84]_reg/D``
       from its port through ten)
   * - hold
     - -26.8 ps, at inputs of ``u_slice_3.u_subbank_0`` and ``u_slice_2.u_subbank_3``
   * - SRAM leads at SS
     - -65.7 to 113.8 ps; 3 hold buffers on SRAM inputs
   * - ``clk`` port registers, farthest from their mean
     - 28.1 ps at SS, 35.5 ps at FF
   * - slew or capacitance misses
     - 186
   * - area
     - 44,135 um2

This database is no candidate for sign-off. Commit edcd9f1 keeps the SDC's reference registers out of the useful
skew's moves, as the port registers already were, and the flow was run again from the route database with it.
The clock slew repair can still put a repeater in front of the reference register, which would move the port
budgets by that repeater's delay; neither round did so on this build.

``signoff run signoff/lpm.toml --only slack,clocks,electrical`` on this final database (4 jobs, its own output
folder) read, before it was stopped in its clocks check to give the ECO stage's route the memory (the two together
left 1 GB free):

.. code-block:: text

   FAIL  slack        34 of 42 items passed
     setup/func/SS  -194.23 ps, p0_req_valid to u_merge_0.space_reg/D; 616 of 32,326 endpoints, 35.73 ns in all
     setup/func/TT  -6.165 ps, p2_req_valid to u_port_2.request_key[63]_reg/D; 3 endpoints
     hold/func/FF   -26.761 ps, clear_row[7]_reg/QN to u_slice_3.u_subbank_0.u_sram.u_memory/addr_in[7]; 21 endpoints
     hold/func/SS   -7.827 ps, u_slice_2.u_subbank_0.u_sram.u_memory/rd_out[10] to slice_result[271]_reg/D; 2 endpoints
     hold/func/TT   -3.710 ps, u_regs.clear_active_reg/QN to u_slice_2.u_subbank_3.u_sram.u_memory/we_in; 2 endpoints
     hold/shift/FF, SS and TT: the same figures as in mode func
   OPEN  electrical   7 of 13 items passed
     slew/func/SS   165 pins over, worst 0.536 ns (u_slice_1.g_queue[1].u_queue.entry[123]_reg_QN_..._NAND2x1_..._Y/B)
     slew/func/TT   159 pins over, worst 0.556 ns
     slew/func/FF   175 pins over, worst 0.597 ns
     slew/shift/*:  the same figures as in mode func

Hold at SS and TT fails here at SRAM pins: the two SRAMs that the first round's clock slew repeaters put after their
registers, and ``u_slice_2.u_subbank_0``'s read data into a slice result register. The pending hold rows, keyed to
FF, do not cover them, so the slack check reads FAIL, as it should for this database.

ECO rounds again with the reference register held
--------------------------------------------------

``make`` ran the first round, the second round, the final stage and the GDS again from the same route database
with the flow of commit edcd9f1. The first round's reference register,
``u_merge_0.g_entry[2].entry_outcome[16]_reg``, was not among its moves, and the round repeated itself exactly
(949 cells, 342 clock nets; its route 14,615 to 0 violations in the same seven passes). The second round held its
reference, ``u_slice_3.g_queue[0].u_queue.read_pointer[1]_reg``:

- clock slew as before (7 drivers sized, 13 repeaters); useful skew: 103 registers later (83 buffers), 8 earlier;
- electrical: 10 buffers on 17 nets; scan inputs: 96 buffers under 0 ps and 70 for the 5 ps margin;
- hold: 66 endpoints, the worst ``u_slice_3.u_subbank_0.u_sram.u_memory/ce_in`` at -19.4 ps on the round's
  estimate, mended with 51 hold buffers, where the round at commit 752bc87 had found 941 endpoints and put in
  1,932;
- 333 cells added or resized, 135 clock nets with moved loads; the route converged in one attempt:

.. code-block:: text

   violations by pass: 8,206  1,102  574  27  3  3  0
   42 min on 8 threads, 42.5 GB at peak

.. list-table::
   :header-rows: 1

   * - figure (final stage, extracted)
     - final database at commit 752bc87
     - final database at commit edcd9f1
   * - setup
     - -188.9 ps, TNS -32,698 ps
     - -33.7 ps, TNS -895 ps; 73 endpoints listed as missing, 41 of them slice result registers and 25 in
       ``u_merge_3``
   * - worst setup path
     - ``p0_req_valid`` to ``u_merge_0.space_reg/D``
     - ``u_slice_2.u_subbank_3.u_sram.u_memory`` to ``slice_result[232]_reg/D``
   * - hold
     - -26.8 ps
     - -28.4 ps, ``u_regs.clear_active_reg`` into ``u_slice_2.u_subbank_3``; then ``u_slice_3.u_subbank_0``'s
       inputs
   * - SRAM leads at SS
     - -65.7 to 113.8 ps
     - -65.1 to 113.8 ps (``u_slice_3.u_subbank_0`` -65.1 ps, ``u_slice_2.u_subbank_3`` -50.3 ps)
   * - ``clk`` port registers, farthest from their mean
     - 28.1 ps at SS, 35.5 ps at FF
     - 29.5 ps at SS, 36.3 ps at FF
   * - slew or capacitance misses (flow's count)
     - 186
     - 180
   * - area
     - 44,135 um2
     - 43,993 um2

The worst setup and hold paths both end at the two SRAMs that the first round's clock slew repeaters put after
their registers: an SRAM clocked 50 to 65 ps late reads out late into the slice result registers and captures its
inputs late. That is the SRAM clock branch miss of the README's open items, which needs the branch buffer placed by
the SRAM's clock pin at the tree stage.

Sign-off of the closing run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=11`` on that final database:

.. code-block:: text

   PASS  routing, drc, lvs, ir, clocks, crossings, equiv, gatesim, rtl, bench, design, coverage, mutants,
         placement, power, grid, parasitics, corners, macros, constrained, exceptions, sdc, goals, lock, size,
         structure (26 checks)
   OPEN  electrical   7 of 13 items passed
   FAIL  slack        35 of 42 items passed
   SIGNOFF FAIL lpm (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

48 minutes at 11 jobs; runs/signoff.csv holds its 18 figures (power 116.4 mW at TT, setup -0.033747 ns, hold
-0.028383 ns).

The slack items read, the same in modes func and shift:

.. code-block:: text

   setup/func/SS  -33.747 ps, u_slice_2.u_subbank_3.u_sram.u_memory/rd_out[18] to slice_result[232]_reg/D; 83 of 32,326 endpoints, 1.084 ns in all
   hold/func/FF   -28.383 ps, u_regs.clear_active_reg/QN to u_slice_2.u_subbank_3.u_sram.u_memory/we_in; 19 of 32,291 endpoints, 0.271 ns in all
   hold/func/TT   -7.942 ps, the same path; 2 endpoints
   hold/func/SS   -8.359 ps, u_slice_2.u_subbank_0.u_sram.u_memory/rd_out[10] to slice_result[271]_reg/D; 2 endpoints
   setup at TT and FF: met

and the electrical items, the same in both modes: slew 159 pins over at SS (worst 0.536 ns), 155 at TT (0.556 ns),
171 at FF (0.596 ns). Static IR drop: VDD 1.57% (11.0 mV), VSS 1.73% (12.1 mV). The clocks check passes all 16
items, clock slew and the port registers' skew among them.

The run was judged against the pending rows as they stood before it: their setup, hold-at-FF and slew rows named
the previous closing run. Hold at SS and TT had no row, so the slack check reads FAIL. The pending rows now name
this run's figures and causes, hold at SS and TT included. ``signoff run --only slack,electrical`` on the same
database with those rows (11 jobs, its own output folder) read ``OPEN slack 35 of 42 items passed`` and ``OPEN
electrical 7 of 13 items passed`` (SIGNOFF PARTIAL, as for any run with ``--only``): each failing item has its row.

Own checks (``make final-checks``) on the same database:

.. code-block:: text

   CHECK PASS    floorplan and scan targets: utilization 53.2% of the L, SLVT 13.4% (14,343 of 107,050 cells),
                 16 of 16 chains, 14,632 scan flops, signal layers M1 to M7, nothing in the notch
   CLOCK FAIL    clk port registers 34.4 ps off the mean of all registers at SS (bar 30), 26.2 ps at FF; ring_clk 2.7 ps
   RC CHECK FAIL M2 C -11%, M3 C +13%, M4 C -9%, M5 C +6%, M7 C +15%, clock estimate R -14%, C -8% (bar 5%)
   SLACK CHECK FAIL  155 of 200 within 25 ps (read before the ECO rounds, as in closing-margins)
   MARGIN CHECK PASS placement 66.1 ps lost against 275, tree 25.8 against 30, global route 15.5 against 35
   SCAN PASS     all sixteen chains of the final netlist
   XCHECK PASS   four-state simulation of the RTL

.. image:: closing-eco-route.png

The closing run's signal wires on M2 to M7 over the SRAM outlines (the final database written to DEF, drawn by
``flow/picture_routed.py``).
