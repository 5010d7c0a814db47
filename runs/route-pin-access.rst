Routing violations by cell
==========================

:doc:`route-adjust` left open which cells the detailed route's violations sit on, and suspected the
scan flip-flop SDFHx1, because the M2 end-of-line keep-outs numbered about as many as the scan
flip-flops. This run counts them.

Run
---

The first pass of the detailed route alone (``make route-first-pass``, ``-droute_end_iter 0``) on
the global-route database of :doc:`route-density` (density 0.45, RTL of commit 2ccfcf0), on 8
threads, beside a clock-tree run on 4 threads. ``make drc-cells`` then put each violation of the
router's report on the cell under its centre (``flow/drc_cells.tcl``).

The tool's lines::

   [INFO DRT-0199]   Number of violations = 42308.
   [INFO DRT-0267] cpu time = 12:43:03, elapsed time = 01:44:28, memory = 34616.27 (MB), peak = 36997.62 (MB)

The count equals that of :doc:`route-density`'s first pass, so the pass repeats at 8 threads; it
took 13 minutes longer than there, where it ran alone. The DRC report holds 33,736 violations
against the router's count of 42,308; why the report holds fewer was not found out.

Findings
--------

Per cell family, all vt flavours together, from ``flow/drc_cells.tcl``::

   per cell: AO221x1      4434 violations on   2270 instances, 1.95 each
   per cell: OA33x2       1634 violations on   1028 instances, 1.59 each
   per cell: AO222x2       225 violations on    176 instances, 1.28 each
   per cell: OA222x2      1536 violations on   1475 instances, 1.04 each
   per cell: AO32x1        164 violations on    170 instances, 0.96 each
   per cell: ICGx1         230 violations on    320 instances, 0.72 each
   per cell: SDFHx1       7420 violations on  14490 instances, 0.51 each
   per cell: OA211x2      2249 violations on   4551 instances, 0.49 each
   per cell: BUFx12        799 violations on   1698 instances, 0.47 each
   per cell: OA22x2        757 violations on   1666 instances, 0.45 each
   ...
   per cell: BUFx2         643 violations on  10780 instances, 0.06 each
   per cell: INVx1         140 violations on   5805 instances, 0.02 each

The M2 end-of-line keep-outs (8,849 in the report) sit on AO221x1 (2,784), OA211x2 (1,112), OA33x2
(912) and OA222x2 (762), and only 511 on SDFHx1, which holds 36% of the cell area. The suspicion of
:doc:`route-adjust` is therefore refuted: SDFHx1 carries 22% of the violations, less than its share
of the area, mostly shorts and rechecks on M2 and M3 over its wide body. The five families at the top
carry 8,000 violations (24%) on 5,119 cells (5% of the cells). About 4,700 violations lie on no
standard cell: in the columns beside the SRAMs' pin edges (50 to 150 in a 10 um square there, against
20 to 150 over the logic) and over the macros.

A rebuild that swapped every SDFHx1 for SDFHx2, whose D and SI pins lie on M1, had been started on the
suspicion before the count came in; it was stopped at the clock tree and is not used.

Fix
---

The technology set-up bars the five families AO221, AO222, AO32, OA222 and OA33 in every drive and
vt, and synthesis maps their functions to other gates. The effect is measured in the next first pass
on the frozen RTL.
