Slice, clock tree, route and GDS
================================

The first pass of ``ite_slice`` from placement to GDS at full size: the slice RTL of commit
e24092d (record r06) with the flow scripts of commit f6fb223, run as ``make final-slice`` at
8 threads (``BACKEND_THREADS=8``). Started 02:27, GDS written 04:49. The finish step ran with the
flow/finish.tcl of commit 8b5632d, which also writes the netlist and SDC for hand-off. Later
commits changed scripts that the slice's stages read (scan.py, detail_place.tcl, cts.tcl,
route.tcl) for the top's sake; the slice was not rebuilt with them, and the top's stages take it
as it stands (``HOLD_SLICE=1``).

Clock tree
----------

8 clock nets: the register tree and the gated trees under the eviction buffers' clock gates, with
the SRAM clock pins taken off before the tree and hung on the register tree after it.

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - after the tree, before repair
     - -1419.6 / -6,331,838
     - -58.1 / -40,347
   * - after repair
     - -35.7 / -4,450
     - -9.6 / -320

Route
-----

Layer adjustments M2 0.5, M3 0.4, M4 0.25, M5 0.15, M6 0.1. Global route: no overflow,
1,144,412 um, usage M2 40.6%, M3 55.3%, M4 29.8%, M5 34.3%, M6 9.0%. On the global routes setup
read -258.4 ps before repair and -41.3 ps after, hold -15.4 ps (536 hold buffers; RSZ-0064 left
endpoints at input ports such as ``u_top_port/xi_answer_tag[4]``, whose setup window leaves no
room for a delay).

Detailed route, 8 threads::

    [INFO DRT-0199]   Number of violations = 32710.     iteration 0, 26 min
    [INFO DRT-0199]   Number of violations = 4986.      iteration 1, 28 min
    [INFO DRT-0199]   Number of violations = 3922.      iteration 2, 21 min
    [INFO DRT-0199]   Number of violations = 119.       iteration 3, 10 min
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:50:59, elapsed time = 01:26:12, memory = 36010.19 (MB), peak = 41392.60 (MB)

The trial on the first slice (record r05, adjustments 0.25 everywhere) had 4,931 violations after
three iterations. Wire: M2 128,670 um, M3 331,269, M4 194,240, M5 227,586, M6 48,072.

Finish
------

Timing on the extracted parasitics, SS setup and FF hold in one session::

    worst slack max -49.2      tns max -2785.7
    worst slack min -19.2      tns min -2769.2
    Design area 22150 um^2 52% utilization.

One max-slew miss is left (``load_slew18382/A``, 320.02 ps against 320). The setup WNS is within
5% of the period. The hold misses are at FF on input-port registers and are left for an ECO.
GDS: 239 cells, 171 MB; the fakeram cells stay empty, as the kit ships them.

.. list-table::
   :header-rows: 1

   * - figure
     - r05 (trial, first slice)
     - r08
   * - setup WNS after route
     - -95.2 ps
     - -49.2 ps
   * - hold WNS after route
     - -7.2 ps
     - -19.2 ps
   * - detailed route violations
     - 4,931 after 3 iterations (stopped)
     - 0
