r29: ECO on the routed top of r28
==================================

Why
---

The whole sign-off run of r28 left the top open on slack, clocks and electrical, with every miss
local: 128 setup endpoints through the configuration registers' hold buffers, 88 hold endpoints on
channel 3 inputs into slice 3, four channel-gate flops ahead of the mean, five register clock pins
over 60 ps of slew at TT, and 96 slew pins at SS, 35 of them on a net that never switches. These
are the last violations of a routed database, so they were repaired by ECO on it instead of by
another run from the tree.

The ECO stage
-------------

``flow/eco.tcl`` (commit f66ddc7), ``make HOLD_SLICE=1 HOLD_TOP=route BACKEND_THREADS=8
build/ite_top/6_2_eco.odb``, on r28's detailed route and its extraction (``flow/extract.tcl``):

* every routed cell is locked and the global router enters its incremental mode before the first
  edit;
* gates that drive a constant give way to one tie cell beside each load. Five gates in the
  crossbar's destination 4 arbiter were found, among them the AND3x1 on ``chosen[177]`` (34
  loads), and 44 tie cells took their place;
* tree buffers whose loads read over 288 ps (90% of the 320 ps limit) become BUFx24:
  ``clkbuf_5_29_0_clk_regs`` (365.5 ps) and ``clkbuf_5_30_0_clk_regs`` (343.6 ps);
* register clock pins over 50 ps of slew get a BUFx4 beside them: seven, among them
  ``u_root_log/head[7]`` (163.4 ps) and two of ``u_gate0``'s flops;
* port registers more than 45.6 ps ahead of the mean (5% of the period less 10 ps) at SS or FF get
  BUFx4 delays in front of the clock pin. Seven registers took nine: six of the channel gates'
  flops and ``config_data[2]``;
* then ``repair_design`` (47 buffers, 12 resized), setup repair (55 resized, 41 of them to a
  faster threshold voltage) and hold repair, whose summary line reads 109 hold buffers while the
  database gained 580 (counted by name against r28's).

The stage's view, on the extracted routes for the nets that it left alone and placement estimates
for the ones it changed:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
     - slew misses
   * - as routed (r28)
     - -73.3 / -1,415.5
     - -26.9 / -1,814.0
     - 103
   * - after repair_design
     - -73.3 / -1,344.1
     - -34.4 / -1,900.1
     - 16
   * - after setup repair
     - +0.6 / 0
     - -34.4 / -1,900.1
     - 16
   * - after hold repair
     - +1.4 / 0
     - +10.0 / 0
     - 16

687 cells are new, 5 were removed and 63 resized (750 new or changed, as the stage counts them). Without a source of parasitics named, the repair fell back to wire
load models (EST-0027), and with the detailed routes as the source it stopped on a net whose global
route did not reach its pins (RSZ-0074), so the stage names placement estimates for the changed
nets.

Routing the ECO
---------------

A trial buffer on one clock pin of r28, in a probe, showed the incremental global route take two
seconds and the detailed router keep the wires of the other 70,614 nets, but its first pass took
36 minutes at 4 threads and left 65 violations. The first ECO run routed only the changed nets in
this way: 3,723 violations after the first pass and 418 after the second, and then the router
stopped in its third::

    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_refresh/u_hash/u_mul/_10287_/A does not have access point

This is the failure of record r21. The second ECO run keeps one free site on either side of each
new or resized cell, takes the guides of the 1,283 changed nets from the incremental global route
and those of every other net as they were, and routes the whole layout from them (69,876 nets).

The second run (commit f66ddc7 with the padding and the whole route) repeated the same edits and
repairs, since the stage is deterministic at 8 threads, and its detailed route went from 18,849
violations after the first pass and 4,248 after the second to none, in 1 h 13 min 32 s with a
22.6 GB peak and 1,548,514 um of wire (r28: 1,548,639 um).

Finish
------

``make HOLD_SLICE=1 HOLD_TOP=route BACKEND_THREADS=8 build/ite_top/final.gds`` (12 minutes), on the
flow's own extraction in its two-corner session:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - slew misses
   * - r28
     - -73.3 / -1,415.5
     - -26.9
     - 103
   * - r29
     - -15.5 / -398.0
     - +3.0
     - 19

The worst setup path now stays inside the pinned store (``op_slot[0]`` to ``rsp_ctr[1]``, through
three wire repeaters), and the next ones end in slice 3's port registers. Of the 19 slew misses,
17 are leaf buffer inputs: the two fifth-level tree buffers resized to BUFx24 still read 361 ps,
so their wires, not their drive, set the slew, and the net needs a second driver. The finish
step's own drop analysis read 3.83% on VDD and 4.02% on VSS (fed at the M9 pins, as before). The
picture runs/images/ite_top_route.png is of this top.

Whole sign-off run
------------------

``signoff run signoff/ite_top.toml --record -j 8 --out build/signoff/ite_top`` on the finished top
(commit b4444a6, whose ECO and flow files behave as those of f66ddc7), 18:06 to 19:13, drc alone
65 minutes. Verdict: SIGNOFF FAIL on clocks alone, whose pending row (of r28) had nothing left to
fail under it, so the row is removed; open on slack, electrical, levels and goals; 24 checks
passed, among them ir, routing, drc, lvs, rtl, gatesim and mutants (26 of 30 with the walk buffer
case of the alarm run). The tool's lines:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 614 s
           fail slew/func/SS: 7 pins over; worst clkbuf_leaf_394_clk_regs/A 0.3347 ns (at most 0.32)
           fail slew/func/FF: 19 pins over; worst clkbuf_leaf_394_clk_regs/A 0.3611 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed, 619 s
           fail setup/func/SS: -0.015475 ns (at least 0), u_pinned_store/op_slot[0]$_DFFE_PP_/QN to u_pinned_store/rsp_ctr[1]$_DFF_P_/D; 77 of 17842 endpoints miss, by 0.3923 ns in all
   FAIL  clocks       16 of 17 items passed, 1257 s
           fail pending/*: nothing fails under the pending row ite_top:clocks: remove the row
   PASS  mutants      2 of 2 items passed, 2736 s

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - r28
     - r29
   * - setup WNS at SS (ps), endpoints
     - -74.7, 128
     - -15.5, 77
   * - hold WNS (ps), endpoints at FF
     - -26.1, 88
     - +0.04, 0
   * - port skew on clk at SS (ps)
     - 71.8 (4 over)
     - within 55.6
   * - clock-pin slew at TT (ps)
     - 157.4 (5 over)
     - within 60
   * - slew pins over 320 ps at SS / TT / FF
     - 96 / 49 / 19
     - 7 / 11 / 19
   * - cell area (um2)
     - 10,051
     - 10,107

Open
----

* Setup -15.5 ps over 77 endpoints, and the leaf buffer inputs under the two resized tree
  buffers, stand in ``signoff/pending``. Both call for a second ECO pass on this routed database:
  a second driver for each of those tree nets and setup repair on the extracted routes.
* The ECO's own view after its edits reads clock arrivals without parasitics on the new nets.
* Routing only the changed nets is not usable until the router keeps access points for the pins
  of nets it did not plan to route.
* The own checks on r29 (``make signoff-own``, ``make own-sim-checks``): layout passes at both
  levels (SLVT 2.4% at the top), the combined drop passes (1.91% on VDD, 1.63% on VSS against
  2.5%), and flat timing fails as sign-off does, adding the slice's own -38.9 ps setup and -10.4 ps
  hold at FF. The clock tree check of every register fails at the top: 793 of 7,084 clk pins
  outside 55.5 ps of the mean at SS (skew 196.4 ps), 880 at FF, against 581 on r26; the port
  registers, which sign-off bounds, pass. Scan shift passes on all 38 chains of the top (1,240 s)
  and the four-state reset check passes (XPROP PASS, no unknown sample).
