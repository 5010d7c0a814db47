Supply pins and the shift check in CI
=====================================

The flow through global placement was run again from an empty build folder on the RTL of commit
2ccfcf0 (``LOOKUPS_IN_FLIGHT`` = 12), with ``make ci`` split into its parts so that each could be
timed. The previous run had stopped CI in the functional mode with two failures.

Unconnected supply pins
-----------------------

The tool's lines from the previous run::

   FAIL supply pins: 14778 unconnected, place16377/VDD place16377/VSS place16376/VDD place16376/VSS place16375/VDD
   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_483_8_Left_5281/VSS at location (250.884um, 131.760um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The first failure was the buffers and repair cells that placement adds after the power grid is
built. ``global_connect`` now ends the placement and detailed placement scripts, and the count is 0.

The second was a separate fault. The row below the notch ends with its top rail on the notch's south
edge. pdngen leaves out a rail that touches the notch obstruction, so in the channels between the
macros under the notch the end caps of that row had no ground. The floorplan now ends that row at
the notch's west edge as well, like the rows inside the notch. Macros fill the rest of that row, so
only the end caps of the channels are lost. ``check_power_grid`` on the rebuilt grid reads
``All shapes on net VSS are connected``.

The shift mode
--------------

The first run of the shift check failed on 16,436 unconstrained endpoints, every ``SI`` and ``SE`` of
a register behind a clock gate and 14 of the 16 scan outputs::

   Warning: There are 16436 unconstrained endpoints.

OpenSTA passes no rising edge through an ICG whose test enable is held at 1, which the shift SDC does
by its case analysis on ``scan_en``. The check now lifts that case analysis and gives ``scan_en`` an
input delay in its own session, and the SDC is unchanged. Hold repair in the later stages lifts it in
the same way, so that the shift paths are repaired together with the functional ones.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - supply pins
     - 14,778 unconnected
     - 0
   * - ``check_power_grid`` VSS
     - PSM-0069
     - pass
   * - ``check_setup`` func
     - pass
     - pass
   * - ``check_setup`` shift
     - not run
     - pass
   * - floorplan and scan targets
     - pass
     - pass (53.0% of the L at the start, 53.6% placed, 16 chains, 14,490 scan flops, 9.2% SLVT)
   * - ``signoff run --early``
     - not run
     - PARTIAL, lock, placement, constrained, exceptions and sdc pass

The setup slack after global placement was -25.5 ps (TNS -309 ps), and -3.9 ps (TNS -13 ps) after
repair at detailed placement, against -4.7 ps and +3.4 ps in the first placement of the same netlist.
The row change and a new placement explain the difference. The design area after placement is
41,257 um2.

Time of ``make ci``
-------------------

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - function checks (lock, design, bench, mutants)
     - 8
   * - synthesis
     - 7.0
   * - scan, floorplan, macros, pins, grid
     - 2
   * - global placement with repair
     - 14
   * - checks in func and shift
     - 8
   * - early sign-off
     - 7
   * - total
     - about 46

The placement steps ran on 8 threads, the checks and the early sign-off on 2, beside other work. The
total is more than twice the aim of 20 minutes. Most of it is placement and the repeated loading of
the libraries by each check.

Not checked
-----------

The early sign-off and the checks were run by hand in the order of the ``ci`` target, not by
``make ci`` itself, because another run was using the function checks' output folder at the time.
