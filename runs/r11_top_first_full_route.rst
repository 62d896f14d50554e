Top, first placement, clock tree and route around the routed slice
==================================================================

``ite_top`` on the top RTL of commit 15c6e0e with the flow of commit cf453b9 (82.62 um strip,
density 0.70, cells moved off blocks before legalization, channel register regions only), the
slices from the views of the routed slice of record r08 (one corner a session, tree propagated,
extracted parasitics). Synthesis to the tree by ``make HOLD_SLICE=1 cts-top``; the route and
finish stages were started by hand with the stage environment from the saved 5_cts.odb, because
later commits touched scripts that the earlier stages read.

Placement
---------

Global placement converged (overflow 0.0999 at iteration 374) and detailed placement moved 300
cells off the blocks first, with no placement failure and a largest displacement of 25.8 um.

::

    clock          WNS (ps)   TNS (ps)    failing
    clk              -111.2   -11769.3        218
    mesh_clk          -83.5     -219.1          6

    instances (no tap, fill, decap)             54432
    flops                                        7666
    SLVT instances                                  0    0.0%

All 217 worst clk endpoints are in the pad link queue (``queue_count`` to ``queue_next``), and the
mesh misses are at ``mesh_out_data``, since the edge strips that held those registers at their
pins were dropped to make global placement converge. Record r14 mends both.

Clock tree
----------

The slices' pins were balanced against 355.9 ps of view insertion and a mean top flop arrival of
643.9 ps: u_slice1 and u_slice2 got two buffers each, and the four slices' flops land between
15 ps early and 33 ps late. 6,639 hold buffers.

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - before repair
     - -843.8 / -574,063
     - -257.5 / -46,124
   * - after repair
     - -288.7 / -4,770
     - +9.7 / 0

Route
-----

Global route without overflow (1,347,343 um; usage M2 33.7%, M3 16.3%, M4 29.2%, M5 13.5%,
M6 27.7%, M7 2.7%): the taller strip removed the 7,751 overflow of record r09. Setup read
-590.0 ps and hold -129.3 ps on the global routes. The repairs on global routes were tried three
times and dropped for the top: on global-route parasitics the first repair_design rerouted a net
for every repeater and had not ended after 15 minutes on one thread; with placement estimates the
router's callbacks crashed with signal 11, first in ``addDirtyNet`` during legalization and then in
``removeNet`` during setup repair.

Setup and hold on the global routes stay at -590.0 ps and -129.3 ps without the repairs, and
the routes carry max-slew misses of up to 1.49 ns (wires of the configuration registers across the
strip), which the skipped repairs would have buffered.

Detailed route, 8 threads, from 07:00::

    [INFO DRT-0199]   Number of violations = 21105.     iteration 0
    [INFO DRT-0267] cpu time = 02:32:56, elapsed time = 00:21:32, memory = 16857.84 (MB), peak = 19240.68 (MB)

Iteration 1 stood at 6,830 violations at 80% when this record was written (07:47), and the run
was still going. It has no final database, GDS, extracted timing or sign-off run yet; a new session
has to route the top again, now with the changes of record r14.
