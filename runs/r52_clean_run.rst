r52: a clean run of d9ec920, the slice signed off but for its drop, the top stopped in its ECO pass
====================================================================================================

``make signoff`` of commit d9ec920 (the RTL and flow of ee486fc) in an empty build folder, started
at 13:14 UTC with nothing else running. The bench changes merged during the run (7d3a4a4) touch
no RTL, constraint or flow file, so no stage was redone for them. The slice's whole sign-off run
read the merged bench.

.. list-table::
   :header-rows: 1

   * - stage
     - slice
     - top
   * - synthesis
     - 134 s
     - 72 s
   * - placement
     - setup -160.7 ps before the placement repair, +0.3 ps after it (as in r51)
     -
   * - tree stage
     - 538 s, 7,974 hold buffers, setup 0.0 ps, hold +9.7 ps (FF)
     - 907 s, 4,698 hold buffers, setup +5.0 ps, hold -20.8 ps (FF) at the end of the stage
   * - global route and repairs
     - 1,560 s, before repair -72.3 / -19.0 ps, after -0.1 / +8.6 ps, 1,769 hold buffers, no
       overflow
     - 3,814 s, before repair -250.3 / -42.8 ps, after -26.9 ps (TNS -76.1 ps) / -6.9 ps, no
       overflow
   * - detailed route
     - 3,695 s, 40.6 GB, 0 violations
     - 3,819 s, 21.1 GB, 1 violation (a short on M6 over slice 0's obstruction)
   * - ECO pass
     - as routed -2.3 / -0.9 ps, after 70 setup and 580 hold swaps +15.2 / +7.5 ps, routes kept
     - as routed -121.0 / -62.3 ps on the routed slice views, after repair +9.2 / -18.5 ps with
       644 hold buffers and 1,641 cells new or changed, so the whole layout was to be routed again;
       stopped in that route (below)
   * - finish, views, sign-off
     - finish 194 s, GDS 25 s, three views 79 to 94 s, clock slew 586 s; sign-off below
     - not reached

Setup and hold figures are the flow's own, at SS and FF, as each stage's log prints them.

The slice's sign-off
--------------------

The first whole run (``make signoff``) judged every check. rtl failed only because its pending row
was still listed (``nothing fails under the pending row ite_slice:rtl: remove the row``). gatesim,
power and ir stopped with ``Verilator threw signal 9``: a CI run that we had started beside the
sign-off ran the machine out of memory, and the kernel ended those builds (and, a minute later, the
top's ECO pass). Every other check passed, with setup +19.9 ps at SS and hold +4.0 ps at FF
(``runs/signoff.csv``). The mutant check passed with survivors 24, 30 and 32 in the all-modules
draw, so the new bench case kills survivor 2. A second try beside the top's detailed route met
the same end. We then stopped the top and ran the slice's sign-off alone (``make signoff-slice``),
with the pending row removed:

``SIGNOFF FAIL ite_slice (not signed off): 26 passed; failed: ir; open: goals`` (2,065 s).
Every other check passed: rtl (1,531 s), gatesim (24 of 24), power (97.6 mW), drc, lvs, timing in
both modes at every corner (setup +19.9 ps at SS, hold +4.0 ps at FF), electrical, the mutants
(the same survivors as above) and the rest. The drop fails::

    fail drop/VDD: 0.52214 % (at most 0.5), 3.65 mV at sram_clock_buffer_3 (21.762, 173.61)

The worst point is one of the SRAM clock buffers that the tree stage hangs on the register tree,
at the west edge beside the tag macros. The routed slice of r48 read 0.459%. Why this run reads
more there was not read. The figures of this run are in ``runs/signoff.csv``, which the sign-off
run writes.

The top
-------

The top's first ECO pass was ended by the kernel at 16:33, and the pass started again in the second
phase of ``make signoff``. We stopped it at 17:25, 20 minutes into its whole route, so that the
slice's sign-off and CI could run alone before the end of the session. The top therefore has no
routed ECO database, finish or sign-off in this run.

Hold at FF on the routed top before the ECO pass (``6_route.odb`` with its own extraction and the
slice's routed FF view, read alone) is -21.7 ps, TNS -583 ps, on crossbar registers that drive
slice 2's crossbar inputs::

    u_crossbar/slice_req_node[60]$_DFF_P_/CLK   415.3 ps
    u_slice2/xi_req_node[8]  arrival            475.1 ps
    u_slice2/clk                                312.3 ps
    library hold time (slice FF view)           181.0 ps
    slack                                       -21.7 ps

The slice's hold requirement on these inputs is about 172 ps in both the tree-stage and the routed
views, so the miss does not come from a change between the views. The ECO pass's hold repair
reached -18.5 ps at ``u_slice2/ch_req_op[0]`` and reported ``RSZ-0064`` (unable to repair all hold
checks within margin). Why it stops there was not read.

The top's worst setup path at the end of its global-route stage (-26.9 ps, SS) runs from
``u_ordering/pmu_query[3]`` to the output ``pmu_ord_query[3]`` through a 252 ps slew on a long
wire after ``place28296`` and a BUFx2 output buffer (116 ps slew). The next is -24.4 ps from slice
1's answer queue into ``u_slice0``. The first ECO pass met setup (+9.2 ps after repair).

Not run: the top's finish, views and sign-off, the own checks that need the routed top (scan shift,
flat timing, the clock tree across both levels, the drop of both levels together), and the top's
hand-off.

CI (``.ci/run`` on a clean clone of 7d3a4a4, empty HOME, alone on the machine) exited 0 in 2,533 s,
with slice mutants 27 of 30 and 16 of 20, top 27 of 30 and 16 of 20. The CI run of 7970136 (the
first form of the partner-set case) also exited 0, in 2,795 s, and kept slice survivor 2.
