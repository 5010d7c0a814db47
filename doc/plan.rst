Plan
====

The ``lpm`` block is the shared IPv6 longest-prefix-match unit of a switch ASIC. One block serves four pipe ports,
and the chip carries two of them. It is one flat block on ASAP7 with a 1.0 GHz core clock ``clk`` and a 100 MHz
register ring clock ``ring_clk``, and it holds twenty fakeram_256x128 macros: sixteen bucket SRAMs with 8,192 entries
and four copies of a presence filter. The algorithm follows "Content-Based Route Lookup using CAMs" (Section III),
with the CAMs replaced by hashed SRAM buckets. What is seen at the ports and registers is specified in the interface
document, which this plan does not repeat.

Function
--------

A lookup compares block 0 of the key with the sixteen-entry ternary table in flip-flops, reads one word of its own
filter copy to find the candidate bins, and sends one probe for each candidate bin to the slice that owns the bin. A
probe carries the row, the fingerprint and the next key block. The slice reads the bucket, compares both entries and
returns one result. The port's merge unit keeps the highest bin that hit and, failing that, the ternary result, and
returns the responses in request order.

The seven hashes are linear in the key bits, so each hash bit is an XOR tree of key bits with a constant from the
initial CRC state. A chain of seven CRC updates would be about 35 gate levels deep. The XOR trees are at most 112
inputs wide, about seven XOR2 levels, and are split over two pipeline stages. Stage 1 registers the CRC state after
blocks 0 to 3, and stage 2 extends it by blocks 4 to 6 into all seven hashes, reading the key from the request
register, which holds the lookup until it moves into the issue register.

Pipeline
--------

Cycle 0 is the cycle in which a request is accepted, and cycle n is the n-th cycle after the accepting edge.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - work, and the register loaded at the end of the cycle
   * - 0
     - port
     - request accepted into the request register, lookup number taken from the reorder buffer
   * - 1
     - port, filter, ternary
     - filter row and bit at the filter SRAM; hash stage 1; block 0 to the ternary table's input register
   * - 2
     - port, filter, ternary
     - filter word selected to seven candidate bits; hash stage 2 into the issue register; ternary compare
   * - 3
     - port
     - up to two probes chosen, credits taken, probe lane registers loaded; ternary result to the merge unit
   * - 4
     - probe crossbar, slice
     - probe written into the port's queue in the slice
   * - 5
     - slice
     - sub-bank arbitration, SRAM address captured, probe fields into the compare register
   * - 6
     - slice
     - bucket read, entry compare, result into the slice's return register
   * - 7
     - return crossbar
     - result captured in the port's return lane register
   * - 8
     - merge
     - reorder buffer updated; a completed head goes to the response register
   * - 9
     - port
     - ``pP_rsp_valid`` high

The compare works straight on the SRAM output in cycle 6, and takes the probe's fields from its queue entry, which
was popped at the grant. The entry cannot be written again before the end of cycle 6, because its credit reaches the
port only in that cycle and a probe issued against it is written in cycle 8 at the earliest. This saves a
48-bit compare register for each port and slice. The fakeram access time is 218 ps (240 ps with the 10%
derate of its typical-only view), which leaves about 600 ps for the sub-bank select, the two entry compares and the
return register. A register on the read data would add a cycle to every lookup, and with it the worst lookup alone
would take 16 cycles against the limit of 15.

Probe queues and credits
------------------------

Each slice holds one probe queue for each port, a FIFO of ``QUEUE_DEPTH`` = 8 probes that may target any of the
slice's four sub-banks. A port issues into a queue only against a credit, so a probe is never refused. The port holds
eight credits for each slice, takes one for each probe it issues there, and gets one back in the cycle after the
slice's credit-return register shows a grant.

Each queue is served in order, one probe per cycle at most. A small register holds the sub-bank and row of each
queue's head, loaded from the next entry or straight from a lane, so that arbitration does not wait for the entry
select. A sub-bank grants, round-robin, one of the ports whose
queue head targets it, and every port whose queue head names the same row is granted in the same read. This serves
one destination sent on all four ports with one read. Because a queue grants at most once per cycle and every grant
has the same fixed latency, each slice produces at most one result per port per cycle. The result goes to a return
register that the port's return lane takes in the next cycle, every cycle, with no back-pressure. A result therefore
never waits and is never lost, and a slice needs no result storage beyond the return register.

The credit loop is four cycles: a probe issued in cycle 3 is granted in cycle 5 at the earliest, the credit returns
to the port in cycle 6 and can be used again in cycle 7. A port issues at most one probe per cycle on average and at
most two in one cycle, so four credits carry its full rate into one slice. The other four cover queuing behind other
ports. One key repeated on one port at full rate, with both of its candidate bins on one sub-bank, therefore keeps
that sub-bank busy every cycle and still gets 500 lookups per 1,000 cycles.

A queue that waits on a busy sub-bank also holds back its probes for the other three sub-banks. This costs latency
under contention and is the price of serving the queue in order.

Issue order and latency
-----------------------

The issue register holds one lookup. Its candidate bins are issued from the highest downwards, two per cycle, each
against a credit of its slice. A lookup with k candidate bins leaves the issue register after ceil(k / 2) cycles when
credits are available, and the next lookup then moves up.

A lookup with no candidate bin is complete in cycle 3, when its ternary result and its candidate count reach the
merge unit together, and answers in cycle 4. A probe issued in cycle c is granted in cycle c + 2 at the earliest, and
the response follows four cycles after the last grant. A lookup alone with k candidate bins on one slice issues in cycles 3 to 2 + ceil(k / 2) and is granted in
cycles 5 to 4 + k, one per cycle, so it answers in cycle 8 + k. The worst lookup alone has seven candidate bins on one
slice and answers in cycle 15, which meets the requirement's limit of 15 with no margin. Under the reset owner map the
four high bins share slice 3 and are issued first, so a seven-bin lookup is granted by cycle 8 and answers in cycle 12.

Sustained rate
--------------

At one lookup every second cycle with at most two candidate bins, each port issues at most one probe per cycle. The
sixteen sub-banks then see four probes per cycle, one read in four. A slice serves one probe of each port per cycle,
so one port's full rate into one slice fits as well.

A sub-bank reads one row per cycle, and one read serves every port whose queue head names that row. The rate falls
wherever the ports together ask one sub-bank for more than one distinct row per cycle on average, which no queue
depth can mend. These are the cases, with the rate of each port derived from the sub-bank's one read per cycle:

.. list-table::
   :header-rows: 1

   * - traffic
     - lookups per 1,000 cycles and port
   * - one key on one port, one or two bins anywhere
     - 500
   * - one key on all four ports
     - 500
   * - four ports, each its own key with one bin, all on one sub-bank with different rows
     - 250
   * - four ports, each its own key with two bins on one sub-bank
     - 125
   * - four ports, random keys whose two bins share one slice
     - at least 320

In the last case the slice must serve eight probes every second cycle, one per sub-bank and cycle on average, so the
sub-banks would have to be busy every cycle. In-order queues then lose further cycles when a queue head waits on a
busy sub-bank. The bench measures this case and the figure is recorded in runs/. With seven bins on four slices, some
slice always owns two bins, so this is a limit of the owner-map scheme rather than of one owner map. The reset owner
map keeps bins 0, 1 and 2, where most routes lie, on separate slices.

Capacity
--------

A slice has 1,024 buckets with two entries each, shared by every bin that it owns, and each prefix has exactly one
possible bucket. Every prefix of one bin with the same head uses the same bucket, so at most two prefixes of one bin
can share a head. For prefixes with distinct random heads, the expected number of buckets that a third prefix reaches
is about n^3 / (6 x 1024^2) for n prefixes on one slice, so the first refused insert comes at about 185 prefixes on a
slice, 9% of its 2,048 entries. The share refused grows with the load.

.. list-table::
   :header-rows: 1

   * - prefixes offered to one slice
     - stored
     - refused
   * - 512
     - 495
     - 17 (3%)
   * - 1,024
     - 918
     - 106 (10%)
   * - 2,048
     - 1,494
     - 554 (27%)

The figures are Poisson estimates for distinct uniform heads. Real tables, in which many prefixes share a head,
fill single buckets sooner. Refused prefixes are the route manager's to place. The block has no overflow store, so a
refused prefix must be held in software or covered by a shorter stored prefix. Moving its bin to another slice through
the owner map helps only where the new slice has room in the same buckets. The usable capacity is therefore well
below the 8,192 entries, and integration must not size route tables from that figure.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - count
     - contents
   * - ``lpm_port``
     - 4
     - request register, pacing and ``pP_req_ready``, filter read, issue register, credits, probe lane registers
   * - ``lpm_hash``
     - 4
     - the seven hashes in two XOR stages
   * - ``lpm_filter``
     - 4
     - one filter SRAM, the seven 16-to-1 selects, table writes and reads
   * - ``lpm_ternary``
     - 1
     - sixteen entries and four compare ports
   * - ``lpm_probe_xbar``
     - 1
     - eight probe lanes decoded to four slices
   * - ``lpm_slice``
     - 4
     - four sub-banks with their SRAMs, four probe queues, four row arbiters, four entry compares, four return
       registers
   * - ``lpm_return_xbar``
     - 1
     - sixteen return lane registers, four for each port
   * - ``lpm_merge``
     - 4
     - reorder buffer of ``LOOKUPS_IN_FLIGHT`` entries, four results per cycle, response register
   * - ``lpm_ring_node``
     - 1
     - ring frames in the ``ring_clk`` domain and its side of the handshake
   * - ``lpm_regs``
     - 1
     - the core side of the handshake, control, owner map, staging registers, table command and clear engine
   * - ``lpm_sram``
     - 20
     - wrapper of fakeram_256x128
   * - ``lpm_clock_gate``
     - many
     - wrapper of ICGx1_ASAP7_75t_R with ``scan_en`` on the test enable
   * - ``lpm_sync``
     - 5
     - two-flop synchronizer, with an asynchronous clear for the resets

Unit connections
~~~~~~~~~~~~~~~~

The shared types are in ``lpm_pkg``. Every core unit takes the synchronized core reset and registers its own copy.

Port and merge
   At acceptance the port takes the merge unit's ``next_lookup`` as the lookup number and passes the tag. The merge
   unit allocates reorder buffer entries in order, so the lookup number is its tail index. When a lookup enters the
   issue register the port sends the merge unit its lookup number and candidate count. The merge unit raises
   ``space`` from a flip-flop while fewer than ``LOOKUPS_IN_FLIGHT`` lookups of the port are between acceptance and
   the response transfer, counting the acceptance in progress.

Port and ternary
   In the first cycle of a lookup in the request register, the port sends its lookup number and key block 0. The
   ternary unit registers them, compares in the next cycle, and sends the lookup number with hit, length and next
   hop to the port's merge unit one cycle later. Every lookup gets exactly one ternary result.

Port and filter
   The port presents the filter row and bit for one cycle. The filter returns the seven candidate bits in the next
   cycle. Filter reads have priority over table accesses.

Port, probe crossbar and slices
   Each port has two lanes. A lane carries a valid bit, the slice and a ``probe_t``. The crossbar decodes the slice, so
   each slice sees up to two writes per port and cycle. Each slice returns a credit bit for each port, one cycle after
   a grant of that port.

Slices, return crossbar and merge
   Each slice drives a return register for each port (valid and ``result_t``). The return crossbar registers all
   sixteen in the next cycle, and the merge unit applies the four of its port in the cycle after.

Register block and tables
   A table access is a ``table_request_t`` held with ``table_valid`` until done. Each target (the four slices, the
   four filters and the ternary unit) performs its part once, raises its done bit for one cycle and drives the read
   word with it. A bucket access is done by its slice, a filter write by all four filters, a filter read by the named
   copy and a ternary access by the ternary unit. The clear engine drives ``clear_valid`` and ``clear_row`` to every
   SRAM unit and the ternary unit for 256 cycles.

Ring node and register block
   The ring node loads ``ring_address``, ``ring_write`` and ``ring_write_data`` one ring cycle before it raises
   ``ring_request`` and holds them until ``core_ack`` has fallen. The register block holds ``core_read_data`` and
   ``core_status`` from before ``core_ack`` rises until ``ring_request`` falls. ``core_ready`` is high while the
   core is out of reset and not clearing. Each level crosses through an ``lpm_sync``.

Merge
~~~~~

A lookup's probes each return one result, so a lookup is complete when its ternary result and candidate count have
arrived and as many bin results as candidates. A higher bin always beats a lower one, a bucket returns at most one
hit, and any bin hit beats the ternary result, so each reorder buffer entry keeps one best outcome. A bin hit replaces
a lower one or a ternary outcome, and a ternary result is kept only while no bin has hit. Up to four results for one
lookup can arrive in one cycle. When the head entry completes in a cycle, the response register is loaded at the end
of that cycle if it is free or being taken.

Register ring and crossing
--------------------------

The ring node removes requests for its node number and starts the access at once if it is idle. A second request for
it while an access is in progress, or while a response waits for an empty slot, becomes a busy response in its own
slot. An access that starts while the synchronized ``core_ack`` of the previous one is still high raises its request
only after it has fallen. An access goes to the core only while the synchronized ``core_ready`` is high. Otherwise it is answered with
error at once, and if ``core_ready`` falls while the node waits for ``core_ack``, the node drops ``ring_request`` and
answers with error. The node raises a new request only after it has seen ``core_ack`` low.

The crossing uses a four-phase handshake, each level through a two-flop synchronizer.

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
     - bound
   * - ``ring_request``, ring to core
     - synchronizer
     - 1.0 ns, one ``clk`` period
   * - ``ring_address``, ``ring_write``, ``ring_write_data``, ring to core
     - held from one ring cycle before the request until the acknowledge falls
     - 10 ns
   * - ``core_ack``, ``core_ready``, core to ring
     - synchronizer
     - 10 ns, one ``ring_clk`` period
   * - ``core_read_data``, ``core_status``, core to ring
     - held from one ``clk`` cycle before the acknowledge until the request falls
     - 10 ns
   * - ``rst_n``, ``ring_rst_n``
     - reset synchronizer
     - asynchronous assertion, synchronized release

The constraints bound every crossing more tightly than this table, to 1.0 ns, one ``clk`` period, with
``-ignore_clock_latency`` and no hold check. The derivation of the looser limits follows.

The address and data are launched one ring cycle, 10 ns, before the request, and the core uses them two ``clk``
cycles after the request reaches its synchronizer. With a bound of 10 ns they have settled when the request arrives,
which leaves 2 ns of margin. The read data is launched one ``clk`` cycle before the acknowledge, and the ring node
samples it in the cycle that its synchronized acknowledge is first high, at least one ring cycle after the
acknowledge arrives. A bound of 10 ns leaves at least 1 ns of margin. The synchronizer inputs are bounded to one
period of the receiving clock to keep the first stage's settling time. A core reset that arrives while the node
waits for the acknowledge is seen through ``core_ready`` within three ring cycles, 30 ns, far inside the 260 ns clear,
so the core never performs a stale request after its reset.

Clocks, resets and test
-----------------------

Both resets are asserted asynchronously and released through two flip-flops in their own domain. The synchronized
core reset is registered once more in every unit, so that no net drives the whole block in one cycle, and every unit
leaves reset after the third ``clk`` edge with ``rst_n`` high. The clear engine then writes rows 0 to 255 at edges 4
to 259, raises ``core_ready`` at edge 259, and the ports raise ``pP_req_ready`` at edge 260. The flip-flops of
``pP_req_ready`` and ``pP_rsp_valid`` take the synchronized reset directly rather than the unit's copy, so that they
are low from the second edge after ``rst_n`` falls. Only control flip-flops are reset. Data flip-flops (queue
entries, probe fields, reorder buffer contents, staging registers) are not. The response fields and
``ring_out_data`` are gated to 0 while their valid bit is low, so that no output shows an unwritten flip-flop.

Clock gates are ``lpm_clock_gate`` instances on register groups with a common enable: probe queue entries, compare
registers, reorder buffer entries, the issue register, staging and table registers and ternary entries. ``scan_en``
drives the test enable of every gate.

The SRAM clock pins hang on their own branch of the core clock tree, about 90 ps at SS ahead of the registers that drive
them, so that their 50 ps input hold needs no delay buffers on the 2,760 SRAM inputs while the read path gains the
same time. The flow takes the SRAM clock pins off before the tree is built and gives each SRAM its own buffer from
the register tree. The buffer's source net, and up to eight BUFx4 delay buffers between that net and the branch
buffer, are picked for a lead of 90 ps at SS and at least 30 ps at FF, after the tree on placement parasitics and
again at global route on the global route's wires. At global route the pick keeps each branch's number of delay
buffers and looks only at tree nets whose nearest pin lies within 20 um of the branch buffer's own distance from
the clock pin, where the branch delay measured in place still holds. The delay buffers are needed because the wire of up to 90 um
from the rows to a north-row SRAM's clock pin takes about 60 ps at both corners, while the tree's own delays at FF
are about half those at SS, so that few tree nets near an SRAM give both leads on their own. For the same reason
the FF lead comes to about half the SS lead less 20 ps, and the SS target of 90 ps is the one that meets the FF
floor (with 60 ps, 17 of 20 SRAMs fell short of 25 ps at FF in the closing run's first tree). The lead must stay between 30
and 100 ps at SS and between 25 and 80 ps at FF after the tree, at global route and after extraction. At FF the
floor covers the 50 ps input hold and 8 ps of uncertainty less the shortest clock-to-input path of about 30 ps. At
SS every path into an SRAM input loses the lead that the read path gains, and the ceiling keeps that loss to a
tenth of the period.

The tree builder makes one tree of the clock gates and the registers on ``clk``. By default it would treat the gates
as macros and build them a tree of their own, with the registers on ``clk`` in a second tree behind a chain of delay
buffers, the two parting at the port; no path between a gated and an ungated register would then share any clock
path, and the specification's 5% derate, early and late, would fall on all of each side's insertion delay (76 ps of
the worst slack on the closing run's tree). Synthesis maps every clock gate to ICGx1 of the regular vt, the resizer may not touch clock gates, and the tree
builder puts each gate's branch buffer by the gate's registers, so a gate placed by its enable logic drives that
buffer over a long wire: on the closing run's tree 102 of the 300 gates had more than 40 ps of slew at their output
at SS, 39 more than 200 ps (runs/closing-cts-gates.rst). Right after the tree is built, each gate over 40 ps takes
the smallest clock gate of the clock buffers' vt (LVT) that brings it under 40 ps, up to ICGx8DC; the bound leaves
room under the clock slew limit of 60 ps at TT for a routed clock wire above its estimate. The larger gates load
their input nets more, so the split of long clock nets then runs on the gates' clock inputs, at its bound of
75 ps at SS. The tree builder balances the gated branches against the free registers
coarsely, so the flow trims the tree after it is built. Registers that arrive more than 15 ps before the 85th percentile of their clock's arrivals at SS, and
port registers that arrive at all before it, get chains of BUFx4 between their leaf net and their clock pins, at
most 12 pins a chain. Port budgets count from the mean arrival, so the port registers are held to the same target
as the rest. Registers can only be delayed by the trim, so late ones are moved before it: the tree builder keeps
the lower levels of the register tree near its root in the south-west and hangs leaf clusters of the west column
and the middle strip on wires of 150 to 200 um, which left 281 registers more than 50 ps after the target.
Each leaf buffer or clock gate of the ungated tree whose registers arrive more than 30 ps after the 85th percentile
gets a BUFx12 of its own at the nearest pin of an earlier tree net, picked by an estimate of the buffer's and the
wire's delay so that it arrives as near the target as it can without passing it; the trim then delays what comes
out early. Gated branches are trimmed first: a
gate whose latest register arrives early gets the chain in front of its own clock pin, so that the whole branch
moves and the gate's enable gains the same time, and the branch's registers then need no chains of their own. A
gate's enable still has the delay of the gate's own branch, about 100 ps, less than a full period, so gate enables
come from registers or shallow logic, and a late load signal picks the cycle at the registers' inputs instead:

* the reorder buffer's tag gates open for the tail entry whenever ``space`` is high;
* the outcome gates open when a result or the ternary outcome arrives for the entry, and the comparison that
  decides whether it wins selects the load;
* the issue register and the hash's stage 2 open while ``request_read`` is high, and ``move`` selects the load;
* the response register (its load follows ``pP_rsp_ready`` in the same cycle) and the ten head bits of each probe
  queue (their load follows the slice's grant) have a load enable and no gate.

Hold repair keeps its buffers off the nets from input ports to their input buffers, where one buffer would delay
every path from the port, and scan inputs get their hold buffers directly in front of the SI pin, where they delay
only the shift path.

Scan uses sixteen chains, stitched by placement order after global placement. Chains 0 to 14 hold the ``clk``
flip-flops, about 956 each, and chain 15 holds the ``ring_clk`` flip-flops, so no chain crosses a clock domain. Every
scan port stands on the north edge and has half a cycle outside the block in mode ``func``, so each chain begins and
ends on the flip-flops of its domain nearest its own two ports; between them it takes one compact region, in 10 um
bands from south to north. The long links from the ends into the region are paths between registers. After
the clock tree each chain keeps its flip-flops, its first and its last, and the rest are put in order of their clock
leaf net, so that neighbours on a chain share their whole clock path and scan inputs need few hold buffers. The
scan flip-flop SDFHx1 has only an inverted output, so every chain inverts at each stage. No chain ends on a
synchronizer's first stage. The four flip-flops of the two reset synchronizers need an asynchronous clear, and the
only such cell, DFFASRHQNx1, has no scan twin. The flow frees that cell for those four flip-flops alone and keeps
them off the chains. ``scan_en`` is held by case analysis in both modes, so the flow gives it its own tree of BUFx4
with at most 24 loads a buffer. In mode ``shift`` both clocks run at 100 MHz with ``scan_en`` high.

Synthesis leaves out the gate families AO221, AO222, AO32, OA222 and OA33 in every drive and vt. In the first pass of
detailed routing each of their cells left 0.96 to 1.95 violations at its pins, against 0.51 or fewer for any other
cell, and without them the netlist of commit eb90df4 has 89,796 cells in place of 87,716, 0.6% more area.

Parasitic estimates, stage margins and ECO rounds
-------------------------------------------------

Before routing, the flow estimates wires from the RC table ``flow/tech/rc_table.tcl``, which ``flow/correlate.py``
wrote from the extraction of the first full pass (runs/rc-table.rst): per-layer R and C for the global route's
estimate and one R and C per um for the placement estimate of signal nets. The tree stage estimates clock wires
on M5. On the closing run the table lay 8 to 14% off in C on M2, M3, M4 and M7, and a routed clock wire had
21.7 ohm/um and 0.183 fF/um against the 18.6 ohm/um and 0.166 fF/um of M5. A table fitted on the closing run, with
the clock wire's own values, brought the tree's estimate nearer global route (13.7 ps of worst slack lost in place of 54.2 ps
before repair), but in that build the SRAM clock branches' re-pick at global route put leads of up to 155.6
ps, and the table is not in the flow (runs/closing-routed.rst).

Placement, the tree and global route each repair setup to a margin that covers the setup that the stage's 200 worst
endpoints lose, on average, at the start of the next stage, rounded up to 5 ps. ``flow/margins.py`` measures the
loss. Each next stage reads the slack of those 200 endpoints by name, and the table fails when a margin falls short
of its loss. On the second closing build (runs/closing-sized.rst) the losses were 272.5 ps from placement to the
tree, 25.2 ps from the tree to global route and 33.6 ps from global route to extraction, so the margins are 275, 30
and 35 ps. Those losses were read over 43, 195 and 182 of the 200 endpoints, the ones that the next stage's own
list held. Read by name on the fifth closing build (runs/closing-margins.rst), the losses were 66.1, 25.8 and 15.5
ps, each covered by its margin, so by the same rule the next build's placement margin is 70 ps. Placement times an
ideal clock, so the tree's insertion delay and skew fall into its loss. Single paths
lost up to 98 ps between global route and extraction. Hold margins are 10 ps after the tree and 5 ps at global route.

After the detailed route, two ECO rounds each extract the routed block, repair slew, capacitance, setup and hold
on the extraction, legalize the new and resized cells with every other cell held in place, and route their nets
again. On a routed block read from disk the resizer judges the nets that it changes without their wires, so one
round read -68.8 ps after its repairs and -127.1 ps once they were routed; the second round judges the first
round's changes on their extraction. On the closing run the rounds mended hold (-46.1 to -0.3 ps) and most slew
and capacitance misses (439 to 73), but not setup: each round's repairs read about -115 ps and a TNS near
-1,100 ps, and its extraction -131.6 and then -119.9 ps, with TNS of -10,153 and -6,273 ps
(runs/closing-sized.rst). The resizer's setup repair cannot be trusted once routed; the rounds serve hold and
slew, and move clocks.

Each round first moves register clock pins for useful skew (``flow/skew.tcl``), on the round's own extraction.
The trim brings every early register towards one target arrival, whatever its paths need, and on the closing run
most setup misses ended at registers whose outputs had hundreds of ps to spare (the register block's table read
registers missed by 101.8 ps with 732.9 ps after them). A register short at its input with slack after it gets a
chain of clock buffers in front of its clock pin, and one short after it with slack at its input is hung on an
earlier net of its own branch, up through clock buffers only, so that it stays behind its clock gate. A move
stops at half the gap between the register's two slacks, so that its better side stays at least as good as its
worse side becomes, and keeps 10 ps of hold slack at the fast corner on the side that loses, at the delay of a
clock buffer measured on the trim chains (26.5 ps at SS, 16.6 ps at FF). Scan shift paths are left out of that
bound, since the round's scan-input repair mends them in front of the SI pin alone. Port registers do not
move, since the port budgets count from the mean arrival at them, and neither does the register whose clock pin
the SDC takes as those budgets' reference when it is read: on the fifth closing build a second round that moved it
40 ps earlier at FF made every input port 40 ps worse in hold, and the round's 1,932 hold buffers, most of them on
port inputs, cost up to 188.9 ps of setup once the final stage had picked another reference
(runs/closing-eco-route.rst). The moves' timing is not an extraction: the
nets whose loads moved have no wires until the round routes them. On the closing run the two rounds moved 533
registers later and 81 earlier, and the final stage read -45.1 ps (TNS -1,305 ps) where the same route had
ended at -119.9 ps (TNS -6,273 ps) without them (runs/closing-skew.rst). An earlier move takes a net only if one
of its pins lies within 20 um of the register and its loads see at most 45 ps at SS, and a net takes at most four
moved registers: on the closing run a register hung on a net whose driver stood 80 um away saw 87.9 ps of clock
slew at TT, the block's worst clock pin.

Before the useful skew, each round repairs clock slew (``flow/clock_slew.tcl``). Every register's clock pin may see
at most 60 ps at TT, and the resizer leaves clock nets alone. Register and SRAM clock pins over 57 ps at SS get a
larger driver of their own kind, and where none helps, a repeater at the centre of the pins, at most 12 within
40 um. The long wires of the tree's leaves and of the SRAM branches end at the repeaters' inputs, which no clock
pin limit reads. On the first ECO round of the fourth closing build, 241 pins were over 57 ps at SS on the route's
extraction, the SRAM pins up to 481.8 ps behind BUFx12 drivers, the largest clock buffer; with 46 repeaters no
register clock pin was over 55 ps at TT on the round's extraction, while eleven SRAM clock pins stayed at 66.8 to
193.2 ps behind their repeaters; on that build's final database signoff's clocks check read 46.0 ps at TT
(runs/closing-clock-slew.rst). A repeater
moves its pins' arrival, and the round reads the new arrival only as an estimate without the long wire, so it puts
no delay buffers in to give an arrival back: on that round such buffers, sized on the estimate, put three SRAMs
after their registers (lead -75.0 ps at SS).
Scan inputs get 5 ps of hold margin of their own in each round.

Each round routes every scan-enable net again with the changed nets. The router's incremental mode stopped three
times on the fifth closing build on a register SE pin without an access point (DRT-1231), each time on a scan-enable
net that the round had not changed and that OpenROAD's pin access alone served; with all 1,028 scan-enable nets
routed again, both rounds converged in one attempt, in 43 and 40 minutes on 8 threads (runs/closing-eco-route.rst).

Floorplan
---------

The outline is an L. Its bounding box is 1.4 to 1, and a notch at the north-east corner, 40% of the width and half the
height, is kept free of rows, cells and routing for the neighbouring packet-modification block. The L's area is 80% of
the box. The outline follows from 53% starting utilization counting macros. The synthesized cells take 12,708 um2 and
the twenty macros 28,090 um2, so the L needs 76,995 um2 and the core's bounding box is 369.7 by 264.1 um (runs/
placement-first.rst). This is about 4% above the first estimate of 74,000 um2.

Size
----

The first synthesis of the complete RTL, with ``LOOKUPS_IN_FLIGHT`` = 16, gave 85,765 cells. The requirement
estimates about 50,000 instances and allows 12 to 24 lookups in flight, so ``LOOKUPS_IN_FLIGHT`` is set to 12, the
value nearest the estimate. On the RTL of commit 2ccfcf0 with the same synthesis script, 16 lookups in flight give
87,178 cells and 12 give 81,642 cells with 14,490 flip-flops, so each lookup in flight costs about 1,400 cells over
the four ports. Twelve lookups in flight cover a round
trip of 24 cycles at one lookup every second cycle, well above the 9 to 15 cycles of a lookup alone. The rest of the
size lies in the probe queues (sixteen queues of eight 56-bit entries, about 1,160 cells each), the slices' sub-bank
selects and compares, the reorder buffers, the hash trees and the ternary table's four compare ports, none of which
the lookups in flight change. The count stays above the estimate, and the locked ceiling of 100,000 cells leaves room
for it.

The macros stand in face-to-face pairs, pin edges facing a shared channel of 16 um and backs abutting the next pair.
Slices 0 and 1 stand along the north edge of the west part, ending at the inner corner. Slices 2 and 3 with the four
filters stand in a row under the notch, from the east edge westward past the inner corner, with the filters at its
west end, closest to their ports. The corridor between the two rows, next to the inner corner, holds the crossbars,
the ternary table and the register block, because every port and every slice meets there. Port front ends sit at
their pin edges. The ring node and the test pins sit at the north-west corner.

The filters stay at the west end because the register block reads every SRAM through one OR tree into
``table_request``, in a single cycle. With the filters at the east end and slices 2 and 3 next to the corridor,
setup after global placement fell from -140.4 to -367.6 ps on that tree and on port 3's hash, and the ternary table
was placed in the south-east corner (runs/route-map.rst).

Channel width follows from the pins. Each channel carries the 534 signal nets of two pin edges (the clock goes on the
clock layers). The core's north edge closes the north row's channels, and the notch closes those of the south row
under it, so every net leaves across the channel's width on the vertical layers. Per micron of width, M3 has 27.8
tracks, M5 20.8 and M7 15.6. The grid takes about 12% of M5 (core straps and the SRAM grid's straps in the macros'
2 um halo) and 16% of M7, and global routing keeps 25% of M3, 20% of M5 and 10% of M7 in reserve, which leaves 47
tracks per micron. In the first full pass's 12 um channel the nets filled 94% of them, and the channels held the
densest wiring and many of the router's violations (runs/route-map.rst). A 16 um channel brings this to 71%, with the
tracks over the macros on M5 and M7 beyond it, and it is the widest that still leaves 25 um of north edge west of
the north row for the 173 ring, clock, reset and scan pins two M5 tracks apart. Placement blockages keep cells out of
the channels.

The read data pins lie at the bottom of the SRAM's pin edge, at the channel's open south end in both rows, so the
read paths leave the channel at once. The clock, enable and address pins lie at its top, at the closed end, so each
SRAM's clock branch runs about 84 um up the channel. Turning the macros to put the control pins at the open end
cost the read paths that length instead, and setup after global placement fell from -140.4 to -442.2 ps
(runs/route-map.rst).

The power grid uses M1 and M2 rails, M5 and M6 straps, M7 straps where the vias to M8 need them, and an M8 and M9 mesh.
M5 straps over each macro reach its M4 supply pins. Signals use M1 to M7.

Static IR drop is judged with feed points on M9 at the bump pitch of the integration notes. The SRAMs draw 96.6 of the
block's 109.6 mW at the workload, the specification's 2 mW each included. A feed point's current runs along its own M9
strap, 1.6 um wide at 0.25 ohm per um, to the M8 straps that cross it. With M8 at the M9 pitch of 21.6 um, sign-off
measured 4.82% on VDD and 5.55% on VSS on the first full pass, both at the top of the south SRAM row under the notch.
There the last M8 straps lay 17 to 20 um below the notch's edge, and no VSS feed point stands above the row at 100 um.
An estimate with OpenROAD's ``analyze_power_grid`` on the clock-tree database of that pass, with sign-off's feed points and
instance powers, reproduces both figures and puts 3.2 and 4.1 points of them in M9. The M8 straps therefore stand every
7.2 um, a third of the M9 pitch, and the last one under the notch lies 2 um below its edge. The same estimate then
gives 1.98% on VDD and 1.76% on VSS (runs/ir-grid.rst). M8 carries no signals and the added V7 arrays stand on the
existing M7 straps, so no signal track is taken. These figures are estimates, and sign-off's ir check on a routed build
decides.

Outside the macros the standard cells fill only about 30% of the L, so global placement spreads them to a target
density of 0.45. At 0.65 the placer packed them into clusters, the clock tree, the ``scan_en`` tree and hold repair then
added about 9,000 cells in place, and tiles of 10 um reached 77% of cell area. The first detailed route of that
placement left 47,568 violations after its first pass, two thirds of them on M2 at the cells' pins (runs/
route-first.rst).

Verification
------------

The reference model in model/ implements the interface document. The self-checking testbench in tb/ is written from
the interface document alone and compares every response with the model.

RTL freeze
----------

The RTL is frozen at commit eb90df4. The clock tree runs on the full-size block found the last RTL changes: clock-gate
enables that followed a late signal in the same cycle were moved to load enables at the registers' inputs (commits
ac712f5 and eb90df4, runs/cts-enables.rst). After freeze an RTL change needs a reason from a report, a review finding
or a failing test, named in its commit.

Changes after freeze: commit 21345dd opens the port's request gate on ``req_ready`` and loads the request register on
``req_valid``, so that no input port reaches a gate enable. Its reason is the clock-tree report of commit a845887, in
which ``p3_req_valid`` into that gate's enable was the worst setup path (runs/port-request-gate.rst). Commit 8b9771c
registers the table read word and its done bit in the register block, loads the read selects one-hot with the table
command and registers each slice's sub-bank read select, so that the OR tree of the nine read words has a cycle of
its own. The staging registers load at the edge that raises ``core_ack``, one edge after the read, and the ports see
the same values in the same cycles. Its reason is the worst setup path of the first full pass, from the command's
sub-bank bit through a fanout of 121 and that tree into a staging register (-59.3 ps at SS), which after global
placement was also the worst group (runs/table-read-register.rst).
