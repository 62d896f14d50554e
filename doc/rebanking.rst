Rebanking of node data
======================

The memory release withdrew the 256x128 macro, and the platform set-up removes its shape, so no
netlist may contain it. Node data was planned as four fakeram_256x128 per slice, two 64-bit words
of a node in each. It is now held in eight fakeram_256x64 per slice, and macro k holds word k of
every node. A node keeps one row, {set[5:0], way[1:0]}, at the same address in all eight macros,
so the tag pipeline, the ways and everything else in the slice are unchanged.

Placement
---------

The eight macros stand in two columns of four, flush with the west and east edges of the slice,
4 x 42.0 = 168 um tall, the height of two 256x128 macros. Macros 0 to 3 form the west column,
mirrored so that its pins face the centre, and 4 to 7 the east column. The node register sits in
the centre at mid height, about 90 um from the farthest macro output. Each macro now drives 64 bits
towards it instead of 128, and the read bundle stays at 512 bits.

Hit latency
-----------

The hit stays at exactly 5 cycles, because a hit still reads one row in one cycle. All eight
macros are read in the same cycle (L2) at the node's row, and the node register takes the 512
bits and makes their 64 byte-parity bits at the end of the next cycle (L3), as it did with the
256x128. The increment and the response follow in L4.

A fill gains as well. Beat k writes macro k while the hash reads macro k-1, so no macro is asked
twice in one cycle, where two beats had to share one 256x128 without a write mask.

Cost
----

Sizes and pins are taken from the kit's LEF files.

.. list-table::
   :header-rows: 1

   * - per slice
     - 4 x fakeram_256x128
     - 8 x fakeram_256x64
   * - macro size
     - 16.72 x 84.00 um
     - 16.72 x 42.00 um
   * - macro area
     - 5,617.9 um2
     - 5,617.9 um2
   * - signal pins per macro
     - 267 (128 in, 128 out, 8 address, ``we_in``, ``ce_in``, ``clk``)
     - 139 (64 in, 64 out, 8 address, ``we_in``, ``ce_in``, ``clk``)
   * - signal pins
     - 1,068
     - 1,112
   * - macro inputs that need hold buffers
     - 552
     - 592

The area is the same. The 44 extra pins are the address, enables and clock of the four extra
macros, and 40 of them are inputs that need hold buffers against the derated 55 ps hold. The
address and enables now fan out to eight macros instead of four, and the clock tree reaches eight
macro clock pins.

The routed slice shows what it cost. On r30 (the detailed route of r24 after its first ECO pass)
the slice's 12 macros (8 data, 4 tag) take 5,969 um2, utilization is 52.4% against the 53% aim,
and the detailed routes of r24 and of its ECO pass ended with no violations. The 12 SRAM clock pins arrive within
338.7 to 356.2 ps at SS, inside the window of the slice's registers. The worst setup path of r30
runs from the hash scheduler through the eviction unit, not through the data macros. The own
layout check on that slice finds no 256x128 macro in its database or its netlist, and the bench
measures the hit at 5 cycles in the slice's whole sign-off run of r30.
