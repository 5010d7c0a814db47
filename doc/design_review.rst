Design review
=============

The plan was reviewed three times by reviewers who had no part in it and were given only the requirements and the
plan. The first review covered the original plan, the second worked further cases through it, and the third covered
the revised probe path (one in-order queue per port in each slice and a return register that is never held) together
with the interface document. Each fault below was checked against the plan before it was fixed. The last column names
the bench run (``+test=NAME``) or flow run in runs/ that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - One probe slot and one credit per port and sub-bank with a 4-cycle credit loop give a port that repeats one
       key 250 lookups per 1,000 cycles against the required 500.
     - serious
     - Eight queue entries and eight credits per port and slice, a 4-cycle loop, no crossbar register stage.
     - ``workload``: one key repeated on one port, rate at least 500
   * - R2
     - The same key on all four ports needs four reads per cycle of one row.
     - serious
     - A sub-bank read serves every port whose queue head names the same row.
     - ``workload``: one key repeated on all four ports, rate at least 500
   * - R3
     - A lookup alone whose two bins share a sub-bank waits for its own credit and answers at cycle 14 to 18.
     - serious
     - Eight credits per slice, no crossbar stages, compare on the SRAM output. Two bins on one slice answer in 10
       cycles and seven bins on one slice in 15.
     - ``latency``: ``uncontended_latency_cycles`` at most 15
   * - R4
     - The ternary table had no empty state, so an empty table hit, and a 37-bit entry written in two accesses
       showed a mixed entry.
     - serious
     - A valid bit per entry, cleared by reset. Entries are written whole through staging and the table command.
     - ``boundaries``: empty table misses; ``ternary_update``: no mixed entry under traffic
   * - R5
     - One return link per slice and port overran its one-cycle hold, so results were lost.
     - serious
     - Each queue grants at most once per cycle, so each slice returns at most one result per port and cycle into a
       return register that is taken every cycle with no back-pressure.
     - ``backpressure`` and ``shared_slice`` against the model, no lookup lost
   * - R6
     - The stated capacity of 8,192 prefixes is not reachable.
     - serious
     - Capacity derived in the plan's Capacity section and stated in the integration notes. The loader refuses a
       third prefix on one bucket.
     - ``boundaries``: full bucket and third prefix on one head refused
   * - R7
     - Where every port's lookups probe two bins of one slice, the rate falls below one lookup in two cycles.
     - serious
     - Stated as a limit of the owner-map scheme with its figures in the plan's Sustained rate section.
     - ``shared_slice``: rate printed and recorded
   * - R8
     - A chained CRC over seven blocks is about 35 XOR levels deep.
     - serious
     - Each hash bit is an XOR tree of key bits, split over two stages.
     - placed timing at SS in runs/
   * - R9
     - Cell area and instance count were underestimated.
     - minor
     - The first synthesis sets the outline and ``LOOKUPS_IN_FLIGHT``.
     - first synthesis count in runs/
   * - R10
     - The 2,760 SRAM inputs need 50 ps of hold at every corner.
     - minor
     - SRAM clock pins on their own branch about 60 ps ahead of the registers that drive them.
     - runs/cts-first.rst: 8 hold buffers on the 2,760 SRAM inputs after the clock tree
   * - R11
     - Frames in the first ring cycles after ``ring_rst_n`` rises are dropped, which the plan did not state.
     - minor
     - The interface document states the dead edges.
     - ``ring_reset``: last dropped and first handled edge
   * - R12
     - Address and data could change on the same ring edge as the request, with no bound on the crossing delay.
     - minor
     - Address and data load one ring cycle before the request. Each bound is derived in the plan.
     - ``crossings`` and ``constrained`` in sign-off; ``ring`` run
   * - R13
     - The locked ceiling of 100,000 cells lets synthesis hold 150,000, three times the estimate.
     - serious (not changed)
     - The ceiling is a bar against runaway growth. The project tracks its own count against the estimate.
     - first synthesis count in runs/ and the README

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - With one result register per port and sub-bank, reads already granted overwrite a result that the return
       crossbar has not taken, and the port hangs.
     - serious
     - Result registers held by back-pressure were removed. A queue grants at most once per cycle, so at most one
       result per port and slice exists in each cycle, and the return lane takes it in the next cycle.
     - ``shared_slice`` and ``backpressure`` against the model
   * - S2
     - Inserts start to fail at about 9% fill, not 73%.
     - serious
     - The plan's Capacity section gives the load at the first refusal and the refused share against load, and states
       that refused prefixes are the route manager's to place.
     - ``boundaries``: loader refusals
   * - S3
     - Two slots per port and sub-bank halve the rate when a lookup's two bins share a sub-bank.
     - serious
     - Credits are counted per slice, eight of them, against a 4-cycle loop, so one port can keep one sub-bank busy
       every cycle.
     - ``shared_slice``: two bins on one sub-bank on one port, rate at least 500
   * - S4
     - A lookup alone could take 16 to 22 cycles, and the plan and its verification counted contention differently.
     - serious
     - The latency is defined once, for any lookup alone. With the compare on the SRAM output and one grant per
       queue and cycle, the worst case is 15 for any owner map.
     - ``latency``

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - Three seven-bin lookups accepted two cycles apart overrun the front end, whose filter word is valid for one
       cycle only.
     - serious
     - The front end holds a waiting lookup with its candidate bits, and ``pP_req_ready`` is low while it does.
     - ``latency`` and ``random`` with seven-bin keys back to back
   * - T2
     - Four ports with their own keys on one sub-bank get 250 lookups per 1,000 cycles, and the stated exception did
       not cover the case.
     - serious
     - The condition is stated exactly (distinct rows asked of one sub-bank) with the figures of each case.
     - ``shared_slice``: rates printed
   * - T3
     - A clear started from the ring collides with lookups in flight.
     - serious
     - The clear command was removed. The clear runs only after a core reset, when nothing is in flight.
     - ``core_reset``
   * - T4
     - ``pP_req_ready`` and ``pP_rsp_valid`` stay high for two edges after ``rst_n`` falls.
     - serious
     - Their flip-flops take the synchronized reset directly, and the interface counts the edges.
     - ``core_reset``
   * - T5
     - The answer to a clear write could be error while the clear still ran.
     - serious
     - Removed with the clear command.
     - none needed
   * - T6
     - The capacity figures assumed distinct heads.
     - serious
     - The plan and the interface state that prefixes of one bin with one head share a bucket.
     - ``boundaries``: third prefix on one head refused
   * - T7
     - A key that differs from a stored head by a CRC alias hits that prefix.
     - minor
     - The result is defined by the match rules, and the interface says that aliases exist in bins 2 to 6.
     - model and bench use the same rules
   * - T8
     - Unwritten data flip-flops reached the response fields and ``ring_out_data``.
     - minor
     - Those outputs are gated to 0 while their valid bit is low. Staging reads before a write are undefined.
     - four-state simulation (tb/xcheck)
   * - T9
     - Ring access timing after a core reset was stated too tightly.
     - minor
     - The interface gives the window in which either answer can come.
     - ``core_reset``
