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
