Slice on the frozen RTL, placement to GDS
=========================================

``ite_slice`` rebuilt from synthesis on a new machine (15 cores, 47 GB) with the RTL of commit
fd82004, which is the RTL of every later commit, and the flow of commit 23ff7c8 (slew and
capacitance margins in repair_design), 8 threads. The slice of record r08 was of older RTL.

Placement
---------

::

    clock          WNS (ps)   TNS (ps)    failing
    clk              -126.9    -9762.7        194

    instances (no tap, fill, decap)            100506
    flops                                       15960
    buffers                                      8412
    SLVT instances                              18605   18.5%
    utilization_pct                                49.3

Record r12 read -59.9 ps on commit 430a6ff. The worst path now starts at the node register and
runs through the byte parity check (four XNOR levels and four OR levels to ``node_par_err``, 689 ps)
into the tag pipeline and the rebase unit. Commit cb9a714 rewrote that check as generate blocks so
that Icarus could elaborate it, and its ``keep`` attributes now hold the per-byte and per-word error
nets apart, which the loop form did not. The tree stage repairs the path (below), so the RTL was not
changed again for the placement figure, which stays open.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - before repair
     - -1694.6 / -7,081,180
     - -62.2 / -38,035
   * - after repair
     - -13.3 / -402
     - -10.0 / -1,631

Global route
------------

No overflow, 1,126,043 um, 33.05% of the routing resource. Setup read -232.9 ps (TNS -560,017 ps)
and hold -23.2 ps on the global routes before repair. Repair added 126 buffers for 97 slew misses,
110 for setup, 240 for hold and 8 more for slew, and left setup at -22.7 ps (TNS -947 ps) and hold
at -14.0 ps (TNS -2,086 ps).

Detailed route
--------------

The first detailed route was killed by the kernel's out-of-memory handler at 10:31, at 80% of
iteration 0 (17,852 violations, 36.5 GB), while a clock-tree trial of the top and two sign-off
function runs shared the machine. It was started again from the saved global routes
(6_1_global.odb) alone, with the detailed route split from the global route into a stage of its own
(flow commit cb575a5).

From the saved global routes, 8 threads::

    [INFO DRT-0199]   Number of violations = 32988.     iteration 0, 29 min
    [INFO DRT-0199]   Number of violations = 5079.      iteration 1, 39 min
    [INFO DRT-0199]   Number of violations = 3722.      iteration 2, 27 min
    [INFO DRT-0199]   Number of violations = 78.        iteration 3, 13 min
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 11:43:11, elapsed time = 01:50:42, memory = 33741.54 (MB), peak = 37496.65 (MB)

Wire: 915,166 um (M2 131,839, M3 331,196, M4 186,422, M5 219,124, M6 46,583), 1,270,268 vias.
After the route, a make of the finish stage began to route the slice globally again, since the
global route script had since changed for the top; it was stopped within a minute, and the
finish and views were made with the routed database held (``HOLD_SLICE=route``).

Finish
------

Timing on the extracted parasitics, SS setup and FF hold in one session::

    worst slack max -57.6      tns max -628.4
    worst slack min -18.8      tns min -1931.6
    Design area 22120 um^2 52% utilization.

GDS: 235 cells. Own layout check on the final database::

    PASS utilization: 52.3%, within 51 to 55% (16151 um2 of cells and taps, 5969 um2 of macros, core 42330 um2)
    PASS pins: 217 south, 653 north; groups in order along each edge, 40 buses from bit 0 upwards
    PASS slvt: 19439 of 112543 instances are SLVT, 17.3% (at most 35%)
    PASS withdrawn: no 256x128 macro in the database or in build/ite_slice/1_synth.v

.. list-table::
   :header-rows: 1

   * - figure
     - r08 (RTL of e24092d)
     - r16 (frozen RTL)
   * - setup WNS / TNS after the tree
     - -35.7 / -4,450 ps
     - -13.3 / -402 ps
   * - setup WNS on global routes after repair
     - -41.3 ps
     - -22.7 ps
   * - setup WNS / TNS extracted
     - -49.2 / -2,786 ps
     - -57.6 / -628 ps
   * - hold WNS / TNS extracted (FF)
     - -19.2 / -2,769 ps
     - -18.8 / -1,932 ps
   * - detailed route
     - 1 h 26 min, peak 41.4 GB
     - 1 h 51 min, peak 37.5 GB

