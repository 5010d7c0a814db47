Closing run's tree, clock gates and their wires
===============================================

A probe on the tree stage's database of the closing run (flow 739ad32, RTL 8b9771c), read again in
OpenROAD on 4 threads with the stage's own clock wire estimate (``set_wire_rc -clock -layer M5``, placement
parasitics, SS). It looked for the cause of the clock slew and electrical slew misses of
:doc:`closing-routed`, and tried the fix that the tree stage now takes.

Clock gates as built
--------------------

Synthesis maps all 300 clock gates to ICGx1 of the regular vt, and the flow bars clock gates from the
resizer (they are on the don't-use list), so none was ever sized. The tree builder puts each gate's branch
buffer by its registers, and a gate placed by its enable logic drives that buffer over a long wire. The
split of long clock nets judges register clock pins only: a clock gate is not an edge-triggered register,
so ``all_registers -edge_triggered`` leaves its clock input out.

.. list-table:: Output slew of the 300 clock gates (SS, placement parasitics)
   :header-rows: 1

   * - output slew
     - gates
   * - over 200 ps
     - 39 (slice 3 queue 0, slice 2 queue 0, slice 1 queues 0 and 2, register file stages, read gate)
   * - 100 to 200 ps
     - 15
   * - 60 to 100 ps
     - 32
   * - 40 to 60 ps
     - 16
   * - 40 ps or less
     - 198

The worst, 285.1 ps, is at the gate of slice 3 queue 0 entry 4, whose input the re-hang had hung on the
230 um wire of the slew row in the pending list. ``u_regs.u_command_gate``, which launches the worst setup
path of the closing run, had 113.6 ps.

Sizing and the split of the gates' input nets
---------------------------------------------

``size_clock_gates`` (flow/trim.tcl) gives each gate over 40 ps the smallest clock gate of the clock buffers'
vt (LVT) that brings its output under 40 ps. On this database it sized 102 gates: 30 to ICGx1 or ICGx2 of LVT,
the largest to ICGx6p67DC, and every one came under 40 ps (worst 39.9 ps). Legalization moved cells by at most
2.9 um.

The larger gates load their input nets more: the clock input slews of the sized gates rose to 262.6 ps (slice
3 queue 0, on the re-hang's 230 um wire, which the flow now caps at 80 um) and 141 to 192 ps in slice 1 and
slice 2. The split of long clock nets, run with its ``gates`` kind on the gates' clock inputs at its bound of
75 ps, split 35 nets with 38 buffers in one pass, and left no gate input over 52.6 ps.

The probe's slack figures are not a result of the fix: it sized the gates of a tree already trimmed and
repaired, so the gates' branches came early against the trim's target (worst setup -30.7 ps before, -63.3 ps
after). In the flow the sizing and the split come before the re-hang and the trim, which balance the branches
with their new delays.

What the flow takes
-------------------

The tree stage sizes the gates and splits their input nets right after the tree is built, ahead of the
re-hang. The next build runs it from the tree stage, together with the re-hang cap of 80 um and the setup
margins of 40 ps at the tree and global route stages that the margin table of :doc:`closing-routed` measured.
