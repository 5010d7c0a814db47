Integration notes
=================

The ``lpm`` block is delivered as a hard macro with its GDS, LEF, Liberty views, netlist, SPEF and SDC, all built by
``make views`` from this repository. The chip carries two instances, one per half of its eight pipelines. This
document lists what the chip must provide and what it must know to use the block.

Outline and neighbours
----------------------

The block is an L. The notch at its north-east corner, 40% of the width and half the height, belongs to the
neighbouring packet-modification block and holds no cell, row, pin or wire of ``lpm``, on any layer. Ports 0 and 1
are on the west edge, ports 2 and 3 on the south edge, and the ring, clock, reset and scan pins on the north edge of
the west part.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, with no phase relation. The ring crossing needs no fixed ratio,
but the node must see a core reset before the core leaves its clear, which takes 260 ``clk`` cycles. This holds for a
``ring_clk`` period up to 80 ns at a 1.0 GHz ``clk``.

``rst_n`` and ``ring_rst_n`` are independent and may be asserted at any time. Each is synchronized inside the block.
After ``rst_n`` rises the block clears its tables and raises the request ready signals 260 ``clk`` cycles later.
Software must then reload every table, because a core reset clears the bucket SRAMs, the filter and the ternary table
and restores the owner map.

Power
-----

The block's supply nets are ``VDD`` and ``VSS`` on an M8 and M9 mesh. Its static IR drop limit of 3% is the block's
share, judged with feed points on M9 at a bump pitch of 50 um for each rail and 2 mW for each SRAM. The chip's own
drop down to the block's M9 adds to it, so the chip-level budget must leave the block its 3%.

Capacity of the bucket tables
-----------------------------

The sixteen bucket SRAMs hold 8,192 entries, but a prefix has exactly one possible bucket of two entries, and a bin
lives on one slice of 2,048 entries. Inserts start to be refused at about 185 random prefixes of one bin on one slice,
and about 10% of offered prefixes are refused at 1,024 per slice and 27% at 2,048. The plan's Capacity section gives
the derivation. The block has no overflow store, so route tables must be sized from these figures, and refused
prefixes must be held in software, covered by a shorter stored prefix, or moved with their bin to a less loaded slice
through the owner map. Heads whose 32-bit hashes collide are not told apart.

Software rules
--------------

- Set a filter bit before or together with the bucket entry that needs it.
- Move a bin to another slice by copying its buckets, then writing ``OWNER_MAP``, then clearing the old entries.
- Send one ring request to the node at a time and retry a busy response.
