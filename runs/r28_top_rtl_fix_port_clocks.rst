Top rebuilt on the RTL without constant registers, with port-register clocks at the tree stage
==============================================================================================

The top was rebuilt from synthesis on the routed slice of record r24 (``HOLD_SLICE=1``,
``BACKEND_THREADS=8``) with four changes made for the misses of record r26, and routed. The tree stage was run three times on the same placement;
the figures below name the attempt, and the third was routed.

Changes
-------

* RTL (commit e2fd387). The rtl check of r26 failed through two registers that only ever load a
  constant: ``u_pinned_store.major_carry[0]`` and bit 25 of the rebase walk's request node. Byte
  0's carry is now a constant, and the walk registers only the index bits of its request node. The
  bench passes all twelve runs on it (``make bench``).
* Repair may size the scan flops (commit d3fd27d): the top's ``repair_dont_use_cells`` leaves the
  SDFH sizes free in placement, tree and route repair. Synthesis still maps no scan flop.
* Rows (commit d3fd27d). The VSS drop of r26 (2.33%) lay along the rail at y = 326.16 um, the
  lower edge of the pinned store macros' halo. In the DEF of r26 that rail had M2-M5 vias at
  x = 634.26 um (between the macros) and from 677.46 um on, and none from 597 to 672 um, while
  the VSS rails at 325.62 and 325.08 um had them every 5.4 um. The worst drop points of the
  sign-off drop analysis all lie on that rail (16.29 mV at x = 645.4 um, falling to 13.8 mV at
  657 um). The rows now stop 2.43 um above and below a macro (``row_halo_y``), one row more than
  the halo, so no cell is on a rail at the halo's edge; the grid keeps the 2.16 um halo. On the new
  floorplan row 1199 ends at x = 594.864 um and row 1198 runs the full width.
* Tree stage (commits d3fd27d, 34bbb8d and the commit of this record), below.

Port registers on the tree of r26
---------------------------------

Read on the routed database of r26 with its SPEF at SS (own probe script):

* ``u_mesh/stage1_valid`` stands at x = 320.5 um, and the sink clustering had put it on
  ``clkbuf_leaf_14_mesh_clk`` at x = 680.8 um with 15 flops at the east edge. Two buffers that
  the tree builder's net repair put on the 360 um wire brought it to 517 ps against a mean of
  351 ps. It was at the same place in the placed database, so the clustering, not a later move,
  put it there.
* ``u_root_log/head[7]`` is the last flop of a scan chain, so ``scan_out`` makes it a port
  register. Its branch to the north-east corner passes ``clkbuf_6_43_0`` at 725.6 ps (placement
  estimate) and a net-repair buffer with 17 leaf buffers and both SRAM clock buffers on its net,
  and its leaf buffer is 119 um from that buffer.

At the tree stage on r26's database (placement estimate, SS) the port registers lay between -24.9
and +30.1 ps of the mean except these two (+95.1 and +179.1 ps).

Tree-stage sections
-------------------

* Registers on far leaves: a register over 60 um from its clock driver and 30 ps after the mean
  moves to the nearest leaf net of its clock.
* Late port registers: a port register 30 ps or more after the mean gets a BUFx12f of its own
  beside the driver of an earlier net on its clock path, moved a level up or given a delay buffer
  until within 15 ps. It is taken out again if it gains under 10 ps.
* Early port registers: a port register 30 ps or more ahead of the mean takes delay buffers beside
  it, up to four.
* The drivers that the port-strip section moves up the tree are trimmed again against the mean
  after all moves, and a move stops before a driver in the block row in another channel
  (``across_block``).

The port registers are found from the data and scan ports through logic to the first register;
944 were found, against 367 + 578 that the sign-off clocks check counted on r26.

Attempt 1 (commit d3fd27d)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The far-leaf section moved one ``key_powers`` flop (121 um from its driver) to a leaf 5.9 um away.
``head[7]`` went from 855.8 to 798.2 ps and ``pmu_query[3]`` from 860.6 to 800.8 ps against a mean of
803.1 ps. The drivers moved up the tree (``clock_repeater_0`` 9 levels, ``clock_repeater_2`` 9,
``wire32474`` 7) loaded the nets near the root, and the mean rose from 779.8 to 803.1 ps, which left
the channel gates' flops 67.9 ps ahead (port-register probe on the tree database). After repair
at this stage setup read -14.3 ps and hold -20.0 ps. Stopped before global route for the next
change.

Attempt 2 (commit 34bbb8d)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The moved drivers were trimmed against the new mean, and 30 early port registers took one or two
delay buffers. After repair at this stage: setup -13.8 ps (TNS -30.8 ps), hold -20.0 ps. The global
route had no overflow (1,711,405 um). On global routes before repair, setup read -139.3 ps (TNS
-15,971.5 ps) and hold -169.2 ps over 2,438 endpoints (TNS -71,757.2 ps), against -60.4 ps over 460
endpoints at the same point in the probe of record r27. The stage was stopped after 56 minutes, in
its hold repair, which had printed no progress line.

A global route of the same tree without repair (probe, 4 threads) gave the cause. The 200 worst
hold endpoints are the port-strip flops of ``config_data``, ``u_pad_port``, ``u_ordering`` and the
crossbar's answer queue. Their clock passes ``clock_repeater_0``, which the port-strip section had
moved up 9 levels to ``clkbuf_1_0_2`` at (351.9, 187.9) um, in the middle channel of the slice row.
Its trim buffer stands at (175.7, 185.5) um, in the channel between slices 0 and 1, and the wire
between them read 257.6 ps at FF on global routes: the slices close M2 to M6 above them and M7
runs north-south, so the route goes round slice 1. Capture at ``config_data[24]`` came at 744.6 ps
against 481.8 ps for the input delays' reference flop.

Attempt 3 (this record's commit)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A move stops before a driver in the block row in another channel. ``clock_repeater_0`` stopped
after 8 levels at 839.4 ps against a mean of 779.8 ps, and its port registers, 42 to 44 ps after the
mean of 801.6 ps, could not gain from a buffer of their own (every try was taken out again).

At the tree stage, after repair: setup +3.9 ps, hold -71.5 ps at FF (TNS -1,728.5 ps), with 1,658
hold buffers inserted. The worst hold endpoints are input paths into the port-strip flops, timed
against the input delays' reference flop, which this two-corner session reads early at FF (record
r26). The port-register probe on the tree database (placement estimate) read:

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - port registers
     - earliest (ps from the mean)
     - latest (ps from the mean)
   * - SS
     - clk
     - 362
     - -29.9 (``u_pad_port/rsp_data[38]``)
     - +47.0 (``config_register[3]``)
   * - SS
     - mesh_clk
     - 578
     - -20.4 (``u_mesh/out_valid``)
     - +5.8 (``u_mesh/stage1_data[20]``)
   * - FF
     - clk
     - 362
     - -27.7
     - +63.9 (``config_register[3]``)
   * - FF
     - mesh_clk
     - 578
     - -21.8
     - +5.9

On the same probe of r26's tree at SS the latest were +95.1 ps (``head[7]``) and +179.1 ps
(``stage1_valid``). The window is 55.6 ps on clk and 50 ps on mesh_clk, so at FF the flops behind
``clock_repeater_0`` are still outside it at this stage.

Global route stage (8 threads, 31 minutes with repair): no overflow after the extra iterations,
1,697,833 um. Before repair, setup -88.1 ps (TNS -1,092.8 ps) and hold -91.3 ps (TNS -4,877.5 ps).
The hold repair took 206 buffers for 1,339 endpoints. After repair and the last incremental route:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - slew misses
   * - r26
     - -88.0 / -381.9
     - -27.6
     - 101
   * - r27 probe
     - -46.8 / -177.8
     - -13.4
     - 44
   * - r28
     - -28.1 / -41.2
     - +5.8
     - 62

Of the 62 slew misses, 35 are the loads of ``u_crossbar/chosen[177]`` (36 pins, up to 597 ps):
the destination 4 arbiter's grant, driven by an AND3x1, which selects the pinned store's request
fields. The repair had left one slew miss before the last incremental route. Seven are clock leaf
inputs on global-route parasitics, six are in the pinned store.

Detailed route
--------------

The detailed route (``make HOLD_SLICE=1 BACKEND_THREADS=8 build/ite_top/6_route.odb``) took 1 h 14 min
52 s at 8 threads, with a peak of 19.3 GB. It went from 19,278 violations after the first pass
and 4,099 after the second to none, with 1,548,639 um of wire. r26 had ended with one M2 spacing
after 1 h 12 min.

Finish (``build/ite_top/final.gds``, 11 minutes) on the flow's own extraction, in its two-corner
session: setup -73.3 ps (TNS -1,415.5 ps) at SS and hold -26.9 ps (TNS -1,814.0 ps) at FF. The
same report on r26 read -174.2 ps (TNS -9,651.6 ps) and -22.5 ps. The finish step's own drop
analysis, fed at the M9 pins, read 3.85% on VDD and 4.04% on VSS, against 4.22% and 4.46% on r26;
it is not the sign-off's analysis (see the README's weaknesses). The picture
runs/images/ite_top_route.png is of this top.

Whole sign-off run
------------------

``signoff run signoff/ite_top.toml --record -j 8 --out build/signoff/ite_top`` on the finished top
(HEAD 4ec302e, whose flow files are those of 4f98826), 14:27 to 15:32 on 2026-12-27, drc alone
58 minutes. Verdict: SIGNOFF FAIL, on routing and ir alone, whose pending rows (of r26) had nothing
left to fail under them, so both rows are removed; open on mutants, slack, clocks, electrical,
levels and goals; 21 checks passed, drc, lvs, rtl, equiv, gatesim and power among them. The tool's
lines:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 1214 s
           fail pending/*: nothing fails under the pending row ite_top:ir: remove the row
   FAIL  routing      6 of 7 items passed, 1712 s
           fail pending/*: nothing fails under the pending row ite_top:routing: remove the row
   OPEN  clocks       13 of 16 items passed, 853 s
           fail port_skew/func/SS/clk: 0.071844 ns (at most 0.05555), u_gate2/open$_SDFF_PN0_/CLK at 0.6091, mean 0.6809; 4 of 367 port registers over
           fail slew/func/TT: 157.44 ps (at most 60), u_root_log/head[7]$_SDFF_PN0_/CLK; 5 of 7653 pins over
   OPEN  slack        28 of 36 items passed, 466 s
           fail setup/func/SS: -0.074743 ns (at least 0), ch0_req_op[0] to config_register[2]$_DFFE_PP_/D; 128 of 17842 endpoints miss
           fail output_setup/func/SS: -0.004821 ns (at least 0), u_slice3/scan_out[7] to scan_out[31]; 1 of 900 endpoints miss
           fail hold/func/FF: -0.026099 ns (at least 0), ch3_req_data[50] to u_slice3/ch_req_data[50]; 88 of 17840 endpoints miss
   OPEN  electrical   7 of 13 items passed, 464 s
           fail slew/func/SS: 96 pins over; worst u_crossbar/_4139_/B2 0.603 ns (at most 0.32)

What the reports show:

* The static drop passes on both rails: the rows that stop one row further from the macros took
  away the 2.33% of r26 on the pinned store's halo edge.
* Port skew: mesh_clk passes. On clk the four misses are the channel gates' flops, 58 to 72 ps
  ahead of the mean at SS, within 45 ps at FF. The tree stage had brought them within 15 ps on
  placement estimates.
* Clock-pin slew at TT: config_data[2], two of u_gate0's flops, u_ordering/pmu_query[3] and
  u_root_log/head[7] (72 to 157 ps), each a port register on a buffer of its own that the tree
  stage placed beside the driver of an earlier net, at the end of a long wire.
* Setup: the configuration registers' inputs run through 11 hold buffers (about 350 ps at SS).
  Their clock comes through clock_repeater_0 and its long wire, which is slow at FF against the
  rest of the tree and fast at SS, so hold at FF called for the buffers that setup at SS pays for.
  On the flow's own extraction the same path has 79 ps of hold slack at FF.
* Hold: every miss is a channel 3 input wired straight into slice 3. The slice's clock pin reads
  300 ps at FF against the reference register's 425 ps, and the slice's Liberty hold time there is
  154.5 ps.
* Slew: 35 of the 96 pins at SS are the loads of ``u_crossbar/chosen[177]``, which sign-off and
  the flow both time as a constant 0 (its arrival is -INF): the rebase walk never sends to the
  pinned store, and the kept hierarchy stopped synthesis from removing the gates. The repair skips
  constant nets. Next come the inputs of 12 leaf buffers under two fifth-level tree buffers (up to
  344 ps at SS and 365 ps at FF), and scan flops' QN outputs and pinned store gates.

Open
----

* Every miss of the whole run above stands in ``signoff/pending``; the ECO stage on this routed
  top is record r29.

The rtl check alone (``signoff run signoff/ite_top.toml --only rtl -j 4``) on the finished top
passed all its items in 157 s, 17 of 37,883 compare points resting on 20,000 random cycles; it
failed only on the pending row ite_top:rtl, under which nothing failed any more, and the row was
removed.
* ``chosen[177]``: the stage's repair left one slew miss before its last incremental route, and
  the net's driver is still an AND3x1 in the stage's database.
* The tree stage finds port nets by the port's name; the tree log warns of some ``scan_out`` nets
  not found (STA-0361), whose last flops are then not port registers to it.
