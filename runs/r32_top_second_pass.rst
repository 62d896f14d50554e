r32: the top's second ECO pass without the clock split
=======================================================

Why
---

The top of r31 (r29's ECO pass, finished on the slice of r30) was open on setup (-15.5 ps at SS,
63 endpoints) and on slew (7 / 11 / 19 leaf buffer inputs under two fifth-level tree buffers at
BUFx24). The second pass of record r30 split those two clock nets, but timed its delay chains on
the new nets without wires and came out 135 ps apart at FF. This run first asked whether the split
holds up once the new nets are estimated, and then made the second pass without it.

The split on estimated wires
----------------------------

A probe on the top of r31 (its ECO database and extraction, the stage's clock edits, no repair)
estimated each net that an edit made or changed. The estimator knows the block only once it has
estimated every net, so the probe estimated all nets first and read the extraction over them
(asked for one net before that, it had stopped the tool with signal 11, record r30). After each
estimate the delays were invalidated, since a new estimate does not by itself take the old delays
away; without that the probe read no change at all.

The estimates against the extraction, on nets that the edits leave alone (mean arrival of the
loads, and the worst load slew):

.. list-table::
   :header-rows: 1

   * - driver (loads)
     - extracted SS / FF (ps), slew
     - estimated SS / FF (ps), slew
   * - clkbuf_5_28_0_clk_regs (19)
     - 698.8 / 483.3, 278.7
     - 691.5 / 475.9, 241.2
   * - clkbuf_5_29_0_clk_regs (19)
     - 722.1 / 507.1, 361.1
     - 712.9 / 498.5, 315.5
   * - clkbuf_leaf_394_clk_regs (20)
     - 749.3 / 533.2, 33.8
     - 749.1 / 532.9, 33.3
   * - clkbuf_4_14_0_clk_regs (2)
     - 593.7 / 394.1, 20.4
     - 594.5 / 394.3, 21.0

So the estimate is close on short nets and 7 to 9 ps early, with 13% less slew, on the long
fifth-level nets. With the arrivals before the split read on the same estimates, the split and its
BUFx4 chains gave:

.. code-block:: text

   eco: clock buffer clkbuf_5_29_0_clk_regs (BUFx24) loads at 361.1 ps, now 9 loads and 10 on eco2_clock_split_0
   eco:   near half: mean arrival SS 696.8 FF 482.6, now SS 703.9 FF 470.0 after 1 delay buffers
   eco:   far half: mean arrival SS 729.0 FF 513.2, now SS 721.5 FF 478.3 after 2 delay buffers
   eco: clock buffer clkbuf_5_30_0_clk_regs (BUFx24) loads at 343.6 ps, now 13 loads and 13 on eco2_clock_split_1
   eco:   near half: mean arrival SS 700.0 FF 484.8, now SS 713.9 FF 471.8 after 2 delay buffers
   eco:   far half: mean arrival SS 719.2 FF 502.8, now SS 711.5 FF 469.6 after 2 delay buffers
   eco probe after clock edits: setup -65.7 ps (TNS -353.3), hold -68.0 ps (TNS -1691.8), 2 slew and 0 capacitance misses

A BUFx4 that restores the slow corner leaves the fast one 13 to 35 ps early, so the halves cannot
be brought back at both corners with buffers alone. The worst setup path after the edits starts at
the port register u_ordering/pmu_query[3] on the near half of clkbuf_5_29_0, whose clock now passes
the chain's BUFx4 at 69.6 ps (it is fed over the long wire from clkbuf_4_14_0) and reaches the
register 130 ps after the capture register's. Repair would have to make that up in the routed
database, as it failed to in record r30.

The stage therefore splits clock nets only where a level's settings set ``split_clock_nets``, and
neither level does (commits c76ed6f and 4f72cb4). The two slew items stay open.

The first try of this run kept the whole estimate ahead of the extraction. With it, the estimator
follows the database, counts every net that the stage's own clock-pin and port-register edits touch
as stale, and repair_design refused to start:

.. code-block:: text

   eco: 2 port register delay buffers
   [ERROR EST-0104] inconsistent parasitics state
   Error: eco.tcl, 391 EST-0104

Commit 4f72cb4 takes the whole estimate out again, so the stage reads its edits as it did in
records r29 and r30.

Second pass
-----------

``make HOLD_SLICE=1 HOLD_TOP=eco BACKEND_THREADS=8 ROUTED_STAGE_ite_top=6_3_eco final-top``
(commit 4f72cb4), on r29's first pass and its extraction, with the slice views of r30:

.. code-block:: text

   eco as routed: setup -15.5 ps (TNS -274.3), hold 3.0 ps (TNS 0.0), 19 slew and 0 capacitance misses
   eco: clock buffer clkbuf_5_29_0_clk_regs (BUFx24) loads at 361.1 ps, not split
   eco: clock buffer clkbuf_5_30_0_clk_regs (BUFx24) loads at 343.6 ps, not split
   eco: 2 port register delay buffers
   eco after setup repair: setup 15.6 ps (TNS 0.0), hold 3.0 ps (TNS 0.0), 19 slew and 0 capacitance misses
   eco after hold repair: setup 15.6 ps (TNS 0.0), hold 10.0 ps (TNS 0.0), 19 slew and 0 capacitance misses
   eco: 167 cells new or changed

The slice's hold at its top-side inputs
---------------------------------------

The slice of r30 misses hold at FF on 303 endpoints, all top-side inputs into u_top_port and the
slice's own configuration registers. A probe on its ECO database and extraction, in the flow's
two-corner session, listed the 134 endpoints that read below zero there, with each one's setup at
SS:

.. code-block:: text

   35 ord_query_node -> u_top_port/query_node_q  hold -6.0  setup 13.8..29.3
   34 xi_rsp_ctr     -> u_top_port/xi_answer_ctr hold -2.6  setup 16.5..27.8
   22 cfg_hkey       -> hkey                     hold -3.0  setup 17.9..29.5
   14 xi_req_node    -> u_top_port/xin_node      hold -3.3  setup 15.6..28.0
    3 xi_req_src     -> u_top_port/xin_src       hold -7.7  setup 25.3..29.2
   (and 26 more in smaller groups)

On u_top_port/xin_src[2] the capture clock reaches the register at 235.0 ps at FF in the flow and
in sign-off alike. The input delay counts from the reference register that at_mean_arrival picks:
u_pvt/ctr[136] at 200.1 ps in the flow's session, u_evict/node[147] at 194.6 ps in sign-off's
single-corner session, which is where the flow's -7.7 ps and sign-off's -13.2 ps part. The two
clock paths share the tree down to clkbuf_5_23_0 (the flow's reference) or clkbuf_2_2_0
(sign-off's), yet the report gives no reconvergence credit on an input delay (0.0 ps), so the 5%
derates take about 21 ps at FF and 33 ps at SS of the 222 ps that the port budget leaves to the
slice. The path has three BUFx2 cells (40 ps at FF, 95 ps at SS): one more would add about 13 ps
at FF and 30 ps at SS, more than its 29.2 ps of setup.

The probe then ran the stage's repair with one more step ahead of it, moving each such register to
a leaf buffer within 25 um that clocks it earlier by its shortfall against a 10 ps margin, while
its setup keeps room for the loss at SS and its clock stays inside the window of the mean:

.. code-block:: text

   eco: 976 leaf drivers of clk
   eco: 77 port registers moved to earlier leaves
   eco: port register u_top_port/xin_src[2]$_DFF_P_ short of hold by 17.7 ps (setup 29.2 ps): no earlier leaf near it
   eco after setup repair: setup 15.0 ps (TNS 0.0), hold -7.7 ps (TNS -287.2), 0 slew and 0 capacitance misses
   eco after hold repair: setup 15.0 ps (TNS 0.0), hold -7.7 ps (TNS -280.0), 0 slew and 0 capacitance misses

The 77 moves were registers short by at most 9.7 ps against the margin, and gained 0.2 to 9.7 ps
each; for the worst registers no leaf within 25 um clocked them early enough, and the hold repair
found no buffer it could add. The step is not in the stage. The window
itself is what has to change: a slice tree with less latency (the derates scale with it), or a
new split of the port budget between the levels.

Setup repair resized 99 cells (26 up, 73 to a faster threshold voltage) and added 2 buffers,
repair_design 9 and hold repair 4; the database holds 69 more cells than the first pass (69,286
against 69,217, 10,104.6 um2 of cells against 10,098.0), more than the repair's own messages add
up to, as in earlier passes. The whole route from the kept guides took 1 h 22 min 39 s at 8
threads (22.7 GB peak, 1,548,614 um, 834,339 vias): 19,287 violations after the first pass,
4,495 after the second and none after the 17th. The finish step's own report, in its two-corner
session, and the flow's own clock slew check:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - clock pins over 320 ps at SS / TT / FF (func)
   * - r31 (first pass)
     - -15.5 / -274.3
     - +3.0
     - 7 / 11 / 19 (sign-off's count)
   * - r32 (second pass)
     - +1.2 / 0
     - +8.4
     - 6 / 10 / 15 (the flow's count; worst clkbuf_leaf_394_clk_regs/A, 332.2 / 340.2 / 358.8 ps)

Whole sign-off runs
-------------------

``signoff run signoff/ite_top.toml -j 7 --record --out build/signoff/ite_top`` from 05:32 (74
minutes, drc 61 of them), beside the slice's run of r30. Every timing item passed, and the slack
check failed only on the pending list, whose setup row no longer matched a miss:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 552 s
           fail slew/func/SS: 14 pins over; worst u_refresh/u_hash/_7598_/A1 0.3563 ns (at most 0.32), u_refresh/u_hash/u_mul/_15176_/B 0.3543 ns (at most 0.32)
           fail slew/func/TT: 18 pins over; worst u_refresh/u_hash/_7598_/A1 0.3536 ns (at most 0.32), u_refresh/u_hash/u_mul/_15176_/B 0.3516 ns (at most 0.32)
           fail slew/func/FF: 23 pins over; worst u_refresh/u_hash/_7598_/A1 0.3604 ns (at most 0.32), clkbuf_leaf_394_clk_regs/A 0.3588 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 555 s
           fail pending/*: nothing fails under the pending row ite_top:slack: remove the row
   PASS  drc          3 of 3 items passed, 3661 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail ite_slice: build/signoff/ite_slice/report.json says OPEN
   OPEN  goals        5 of 6 items passed, 0 s
           fail bench_node_hash_cycles: 16.3 (at most 8)
   SIGNOFF FAIL ite_top (not signed off): 25 passed; failed: slack; open: electrical, levels, goals

The worst paths of the timing reports:

.. list-table::
   :header-rows: 1

   * - corner (func)
     - setup WNS (ps)
     - hold WNS (ps)
   * - SS
     - +1.2 (u_slice3 to u_crossbar/g_retry[3].u_queue/entry[5])
     - +15.5
   * - FF
     - +193.6
     - +7.6 (u_refresh/node_ctr[20] to u_refresh/op_parity[2])
   * - TT
     - +147.3
     - +16.3

Eight of the slew pins are new: the inputs of ``u_refresh/u_hash/net39996``, which the first
pass's repair left on its BUFx16f driver (``wire39830``, 30 loads, in place since r29). Its
extracted wire of the first pass read under the repair's 288 ps margin, and no r31 item named it;
the second pass's whole route laid it a new way, and it reads 356 ps at SS and 360 ps at FF. The
other 6 / 10 / 15 pins are the leaf buffer inputs of the two tree nets, one fewer at SS and four
fewer at FF than in r31. A repair on the routed wire would take a third pass and a third whole
route, which can lay other nets anew in the same way.

The slack row left the pending list and the electrical and levels rows were brought up to date
(commit 3f0fd88), and the whole run was made again from 06:47 with ``--record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 752 s
   OPEN  electrical   7 of 13 items passed, 745 s
   PASS  drc          3 of 3 items passed, 4599 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        5 of 6 items passed, 0 s
   SIGNOFF OPEN ite_top (not signed off): 26 passed; open: electrical, levels, goals

The run took 77 minutes at 7 cores, beside CI on commit 3f0fd88 (EXIT 0 in 2,673 s). The
electrical items read as in the first run.

Own checks
----------

On the top of r32 with the slice of r30 (the slice's on r30 alone), run one by one with the
commands that ``make signoff-own`` and ``make own-sim-checks`` run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout, slice (r30)
     - LAYOUT PASS, 4 of 4: utilization 52.4%, pins, SLVT 21,361 of 113,338 instances (18.8%), no 256x128
   * - layout, top
     - LAYOUT PASS, 6 of 6: outline 711.07 x 379.35 um (1.87), channels 11.988 um, pins, channel pins, SLVT 1,706 of 69,293 (2.5%), no 256x128
   * - clock tree, slice (r30)
     - PASS: skew 64.9 ps at SS and 56.8 ps at FF over 15,968 pins, none outside 55.5 ps of the mean
   * - clock tree, top
     - FAIL on clk: skew 194.4 ps at SS with 786 of 7,084 pins outside 55.5 ps of the mean, 140.8 ps at FF with 865 outside (u_rebase_walk/done[5] at +99.6 ps); u_slice3/clk 75.2 ps after the level's mean at SS; mesh_clk passes (43.9 and 37.0 ps)
   * - scan shift, slice (r30)
     - SCAN PASS, 8 chains, 238 s
   * - scan shift, top
     - SCAN PASS, 38 chains with the slices' netlists, 1,076 s
   * - flat timing, both levels
     - FLAT TIMING FAIL: SS func setup -39.8 ps inside the slices (40 endpoints), -1.5 ps in the top (1) and across the levels (3); FF func hold -0.0 ps across the levels (1); FF shift hold -0.3 ps across the levels (6)
   * - combined static drop
     - FAIL: the slice's report holds its ir item open and gives no drop to add (the top's ir item passes)

Still open after this run: the top's slew (both tree nets and the signal net), its clock tree
against the window of the mean, and the levels and goals items; the slice's items are as in
record r30.
