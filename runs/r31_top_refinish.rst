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
