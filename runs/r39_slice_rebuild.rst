r39: the slice built again from synthesis
=========================================

Why
---

The routed slice of r30 came from held stages and older scripts (DR26). This run builds the slice
from synthesis in an empty build folder with no HOLD variable, on the changes of this round: the
RTL of d786023 (the DR21 change and the per-lane copies of the buffer index, r35), the minimum
input delays by group (r36), the tag macros' denser M5 straps (DR31) and the pin files. It was
to go on to a routed sign-off run without the ECO pass.

Run
---

Commit 4d8afe6, ``make BACKEND_THREADS=4 build/ite_slice/6_1_global.odb`` in an empty folder, then
``make BACKEND_THREADS=8 build/ite_slice/6_route.odb``. The RTL does not hold the livelock fix
(DR36), which came later. A first start on 07cd666 (20 ps on every north input) was stopped at its
tree stage when the constraint changed; a trial of that constraint on the same RTL without the
grid change reached global route (r36). Wall time and peak memory from ``build/stage_times.txt``:

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory
   * - synthesis
     - 2 min 19 s
     - 1.2 GB
   * - floorplan, pins, rows, scan swap, grid
     - 24 s
     - 0.6 GB
   * - global placement, scan stitch, detailed placement with repairs
     - 7 min 35 s
     - 1.3 GB
   * - tree stage
     - 8 min 1 s
     - 2.5 GB
   * - global route and its repairs
     - 18 min 6 s
     - 4.0 GB
   * - tree-stage views, three corners
     - 2 min 3 s
     - 1.4 GB
   * - detailed route (stopped)
     - 31 min 7 s
     - 38.2 GB

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (SS)
     - hold WNS / TNS (FF)
   * - placement (flow's report)
     - -3.0 / -4.8 ps, 3 endpoints
     -
   * - after the tree stage
     - -3.6 / -33.2 ps
     - +9.7 / 0.0 ps
   * - global route, before its repairs
     - -233.1 / -303,590.7 ps
     - -28.5 / -3,649.2 ps
   * - global route, after its repairs
     - -12.8 / -212.4 ps
     - +0.1 / 0.0 ps

The global route had no overflow (1.12 m of wire). Hold is met on the global routes, where the
trial with 20 ps on every north input left 123 misses down to -10.0 ps (r36). The repair inserted
1,579 hold buffers and stopped short of its 10 ps margin on some endpoints (RSZ-0064).

The detailed route reached 34.2 GB at the end of its first iteration (32,623 violations) and was
ended by the out-of-memory handler at 36.5 GB, 30% into its second, while other jobs held about
10 GB (mutant checks and tree-stage runs of other work). Its out-of-memory score was set high on
purpose, so that it went first.

The top on these views
----------------------

The top was then synthesized, floorplanned and placed in the same folder on the slice's
tree-stage views (``SLICE_VIEW_STAGE=cts``, the default now) at a density of 0.60, in 7 min 33 s
from synthesis to the placement report. The flow's report reads 0.0 ps on ``clk`` and on
``mesh_clk`` (SS, func, ideal clocks), with 63,110 instances, 9,328 um2 of cells and 0.1% SLVT.

Detailed route, second attempt
------------------------------

Run again with the machine to itself (``make BACKEND_THREADS=8 build/ite_slice/6_route.odb``), the
detailed route ended with no violation in 61 min 47 s at a peak of 39.0 GB (32,623, 5,131 and
3,929 violations after its first three iterations). The finish step was then run on the detailed
route without the ECO pass (``ROUTED_STAGE_ite_slice=6_route``, 2 min 31 s, GDS 21 s). Its own
report on the extracted routes reads setup -36.2 ps (TNS -66.5 ps) and hold -2.6 ps (TNS -2.6 ps),
against -38.9 ps and -14.3 ps at FF before the ECO of the routed slice of r24. No sign-off run and
no path report were made on it; the worst paths were not read.

What it shows, and what is open
-------------------------------

- The slice goes from synthesis to global route in 39 minutes at 4 threads, with setup -12.8 ps
  and hold met on global routes.
- The slice's detailed route needs the machine's memory nearly alone (r38). In a clean
  ``make signoff`` nothing else but the top's stages runs beside it; the lock keeps the top's
  route and ECO away.
- The drop estimate of ``scripts/grid_drop.tcl`` on the global-routed database reads 0.46% on VDD
  and on VSS (3.19 and 3.21 mV), with the instance powers of r30's sign-off matched by name
  (102,988 instances, the macros among them) and the specification's macro powers. It read 0.60%
  on r30's routed slice, where sign-off read 0.56%. Sign-off's own drop is not measured.
- Routed timing and the sign-off run are not measured.
