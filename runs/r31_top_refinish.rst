r31: the top's ECO pass of r29, finished on the slice of r30
============================================================

Why
---

The top's second ECO pass (record r30) came out worse than its first, so the top goes back to the
first pass. The slice of r30 changed the slice's views, and the top's levels check read the slice's
whole run of r24 as older than the top's RTL change, so the top is finished again on the new views
and signed off with the slice's new run beside it.

Run
---

``make HOLD_SLICE=1 HOLD_TOP=eco BACKEND_THREADS=8 final-top`` (commit 9aa1871): the ECO pass of
r29 (made by the stage of commit f66ddc7, held as it stands) through the finish step, 13 minutes.
The top's cells and wires are those of r29 (69,217 cells); only the slice views and the slice's
GDS inside it are new. The finish step's own report, in its two-corner session:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS / TNS (ps)
     - hold WNS (ps)
   * - r29 (slice views of r24)
     - -15.5 / -398.0
     - +3.0
   * - r31 (slice views of r30)
     - -15.5 / -274.3
     - +3.0

Whole sign-off run
------------------

``signoff run signoff/ite_top.toml -j 7 --record --out build/signoff/ite_top`` from 01:08, beside
the slice's run of r30. The tool's lines:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 747 s
           fail slew/func/SS: 7 pins over; worst clkbuf_leaf_394_clk_regs/A 0.3347 ns (at most 0.32), clkbuf_leaf_395_clk_regs/A 0.3336 ns (at most 0.32)
           fail slew/func/FF: 19 pins over; worst clkbuf_leaf_394_clk_regs/A 0.3611 ns (at most 0.32), clkbuf_leaf_395_clk_regs/A 0.3599 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed, 756 s
           fail setup/func/SS: -0.015475 ns (at least 0), u_pinned_store/op_slot[0]$_DFFE_PP_/QN to u_pinned_store/rsp_ctr[1]$_DFF_P_/D; 63 of 17842 endpoints miss, by 0.2685 ns in all
   PASS  clocks       16 of 16 items passed, 1391 s
   PASS  ir           2 of 2 items passed, 1702 s
   PASS  drc          3 of 3 items passed, 4557 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail ite_slice: build/signoff/ite_slice/report.json says OPEN
   OPEN  goals        5 of 6 items passed, 0 s
           fail bench_node_hash_cycles: 16.3 (at most 8)
   SIGNOFF OPEN ite_top (not signed off): 25 passed; open: slack, electrical, levels, goals

Against r29, setup is -15.5 ps on the same path and 63 endpoints miss instead of 77 (TNS -268.5
against -392.3 ps), hold still passes, and the slew pins are the same 7 / 11 / 19. The levels check
now reads the slice's run of r30 as OPEN, and no longer as out of date. The run took 79 minutes
at 7 cores, drc 76 of them, beside CI and flat timing.

Own checks
----------

``make flat-timing`` on this top and the slice of r30 (22 minutes, 4 threads):

.. code-block:: text

   corner mode    setup WNS    setup TNS   hold WNS     hold TNS  unannotated  seconds
   SS     func        -39.8      -1011.8        3.8          0.0            0      293
   SS     shift       901.4          0.0        3.8          0.0            0      285
   FF     func        175.6          0.0       -0.8         -3.8            0      330
   FF     shift       950.0          0.0       -1.1         -7.6            0      339

SS func setup misses 40 endpoints inside the slices (-39.8 ps), 75 across the levels (-15.2 ps)
and 9 in the top (-15.5 ps). FF hold misses only across the levels: 10 endpoints in func
(-0.8 ps) and 13 in shift (-1.1 ps); on r29 the slices' own paths had missed hold by 10.4 ps at
FF. FLAT TIMING FAIL.

``scripts/check_ir.py`` on the two sign-off reports fails: "the ir check in
build/signoff/ite_slice/report.json is open, so it gave no drop". The slice's ir item is open
under its pending row, and the report gives no drop for an open item, so the combined drop of
this pair was not measured. Layout, the clock tree and scan shift were not run again on r31.
