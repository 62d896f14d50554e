Top, first clock tree and global route (trial)
==============================================

Clock tree and global route of ``ite_top`` on the top RTL of commit f6fb223, with the slice
represented by views written from the routed trial slice (record r05) with its tree propagated
and its extracted parasitics, one corner a session. 4 threads, beside the slice's detailed route.

Views
-----

.. list-table::
   :header-rows: 1

   * - corner
     - max_clock_tree_path rise / fall (ps)
   * - SS
     - 308.7 / 334.5
   * - TT
     - 246.5 / 263.0
   * - FF
     - 212.0 / 224.4

With the placement-stage views (an ideal, unbuffered clock net of 12,794 pins) the top's tree had
been balanced against 1,498 ps and got 393 delay buffers. These views give 12.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - after the tree, before repair
     - -2094.0 / -2,925,074
     - -196.5 / -27,769
   * - after repair
     - -309.7 / -1,276
     - +6.5 / 0

At SS the top's 7,055 clk flops are clocked at 537 to 780 ps (mean 589.7). The slice pins, with
the 321.6 ps of the view added, put the slices' flops at +10.9, +5.4, -10.6 and -6.0 ps against
that mean. The four worst setup paths end at the slices' ``scan_en`` pins (-310 to -216 ps), which
only the flow's SDC variant times. 85 max-slew misses of up to 541 ps remained on nets that cross
the slices, where legalization pulled repair buffers off the blocks by up to 126 um.

Global route
------------

The router was allowed to finish with congestion (15 extra iterations)::

    overflow 7,751 (M6 3,580, M4 2,334, M2 1,192), 1,372,370 um of wire

6,875 of the overflow is horizontal at the east end of the top strip (x 500 to 700 um). There the
pinned store's two macros and the root log, 47 um tall, stand against the north edge of a 58 um
strip, and leave 10 um for the mesh bus (289 nets to stage two at the east edge) and slice 3's
traffic to the hub. Repair on the global route was stopped by the kernel for lack of memory, since
the slice's detailed route held 42 GB at the time, so no slack after repair was measured.

Fix: the top strip grows by 24.3 um to 82.62 um (die 695.52 x 357.75 um), which leaves 34 um below
the macros. The bump list for sign-off is regenerated from the new grid.
