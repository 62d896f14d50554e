Top trial: channels with rows, channel repeaters and the tree
=============================================================

The wires between the port strip below the slices and the strip above them crossed a slice on M7
for 265 um with no place for a buffer (749 ps of slew and 149 pins over the limit in record r20),
and the clock of the port-strip registers came the same way. This trial takes the top from
synthesis to its clock tree with channels that hold rows, in a scratch build folder, on the
routed slice views of record r16, 4 threads. It was not routed in detail and not signed off.

Floorplan
---------

The slices now stand 179.28 um apart, which leaves channels of 11.988 um (the most that the
0.432 um placement grid allows within the 12 um of the specification) and 7.67 um of rows between
the keep-outs. The die grows from 695.52 to 711.072 um (1.99 : 1). The global route stage keeps
the channels open; only the die's edges beside the row and each slice's east margin stay closed
below M6.

Placement
---------

The first version moved cells left over a slice to the nearest edge with rows, a channel
included, and placed two repeaters in a channel on each net from one side of the row to the
other. The global route of that placement (no repair) read -477.3 ps before repair, the worst on
the core reset to ``u_slice0/rst_n``::

    1   62.7   16.0   24.1 1173.3 v wire29157/Y (BUFx16f_ASAP7_75t_SL)
    2    5.9   59.7  555.1 1728.4 v wire38363/Y (BUFx16f_ASAP7_75t_R)

``wire29157`` had been moved into the channel between slices 1 and 2 and ``wire38363`` into the
one between slices 0 and 1, at the same height. The top has no horizontal layer over a slice, so
the router took that net around through the port strip. Cells over a slice now move only north or
south, as before, and the channel repeaters go in before repair and again after it
(flow/channels.tcl): buffered first, the reset net, which feeds both sides of the row, crossed it
twice, through two pairs of repeaters. In the last placement 37 nets took repeaters before repair
and one after it, and no net but the two clocks reaches from one side of the row to the other.

Clock tree
----------

The tree stage moves each port-strip group up the tree until it is within 15 ps of the mean
arrival of the top's registers, and now also brings a group that overshoots back with delay
buffers, and moves a late slice clock pin up the tree. On the first tree the port-strip groups
came 35 to 41 ps early after their moves, and the worst hold after repair was a scan path between
a port-strip register and its neighbour, 108 ps apart::

    first tree    wire32100: 37 registers at 948.7 ps, 643.7 ps after 10 levels up, mean 684.9 ps
    second tree   wire32100: 37 registers at 948.4 ps, 688.5 ps after 10 levels up and 1 delay buffers, mean 684.9 ps
                  u_slice0/clk: 356.0 ps insertion, pin at 406.4 ps, 358.0 ps after 6 levels up and 4 buffers, flops at 714.6 ps

.. list-table::
   :header-rows: 1

   * - tree stage
     - setup after repair (ps)
     - hold at FF after repair (ps)
     - worst hold path
   * - first tree
     - +7.4
     - -30.1
     - scan path ``u_config/packet_data[9]`` to ``[26]``
   * - with delay buffers and slice pins moved up
     - +9.9
     - -20.7
     - SRAM write data of the pinned store (55 ps hold)

On the last placement (cells only north or south, repeaters before and after repair) the tree
builder's cells over a slice move north or south too, and three clock nets across the row take
channel repeaters (BUFx12f). Each group then moves up the tree from its first repeater::

    clock_repeater_0: 3 registers at 940.9 ps, 733.1 ps after 8 levels up and 0 delay buffers, mean 747.5 ps
    wire32137: 64 registers at 939.3 ps, 761.6 ps after 8 levels up and 0 delay buffers, mean 747.5 ps

The groups end within 15 ps of the mean, but the moved inputs hang their long wires on nets high
in the tree, and the other leaves on those nets slowed: hold after the tree stage read -104.6 ps
at FF, a scan path in the pinned store whose two flops' clocks came 449.3 and 656.6 ps, the later
one behind a leaf buffer with 210 ps on its input wire. A buffer beside the upper driver to take
each moved wire (a fifth tree) made the groups 33 to 94 ps late and hold -125.5 ps, and was taken
out again. The tree of the committed flow is the fourth one below; the port-strip clock needs a
branch of its own from the top of the tree, which was not built.

.. list-table::
   :header-rows: 1

   * - tree stage
     - setup after repair (ps)
     - hold at FF after repair (ps)
   * - third, channel repeaters for the clock, single repeater pass in placement
     - -108.6 (core reset crossing the row twice)
     - -23.1
   * - fourth, repeaters before and after repair (committed)
     - -32.0
     - -104.6
   * - fifth, with a buffer on each moved wire (taken out)
     - -13.9
     - -125.5

Power grid probe
----------------

A static drop probe of the floorplanned top (pdn stage, then OpenROAD's drop analysis with
0.0985 W in each slice and nothing else, fed at the bump points of scripts/power_sources.py; not
sign-off) matched the sign-off figures of record r20 within 0.4 mV on the grid as it was, and
pointed at each slice's current entering along its centre. M7 straps in the slices' own macro
grid, placed from each slice's west edge so that a VDD and a VSS strap stand beside its centre,
and M8 straps at 5.4 um in place of 21.6 um (commit 914c2d1) gave:

.. list-table::
   :header-rows: 1

   * - grid (probe)
     - worst VDD drop
     - worst VSS drop
   * - as in record r20
     - 3.38%
     - 3.03%
   * - slice M7 straps aligned, M8 at 10.8 um
     - 1.62%
     - 1.42%
   * - slice M7 straps aligned, M8 at 5.4 um (committed)
     - 1.08%
     - 0.90%

M7 keeps its track count over the slices; M8 carries no signals at the top. The probe found too
that the finish step's own drop analysis takes the M9 pins as its sources and ignores its bump
settings, so its figures are optimistic.

Not done in this trial: global route with repair, detailed route, sign-off.
