Slice rebuilt with register names kept
======================================

``ite_slice`` rebuilt from synthesis with the synthesis that keeps register names and encodings
(commit e5e8e49), the M5 straps over the tag macros (commit c17a76f) and the setup margin of the
global route stage (commit 77c10e1), on the RTL of fd82004, 8 threads for placement and the
detailed route and 4 for the tree and the global route. The placement ran with the flow of commit
588f046, whose step for cells left over a macro could also move them sideways; commit 04beca8
moves them only north or south again (22 cells moved here), so a rebuild from the present flow
may differ in those cells.

Tag macro grid
--------------

The slice's worst static drop (1.02% against 0.5%, record r18) stood at the four tag macros,
whose supply bars on M4 reached the core grid's M5 straps 5.4 um apart through 24 vias a rail. A
macro grid of their own puts M5 straps 1.08 um apart over them, joined to the bars and to the M6
straps. The pdn stage on the slice's floorplan gave each tag macro 13 straps and 104 vias a rail.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r16 (synthesis before e5e8e49)
     - this run
   * - placed WNS / TNS (ps), endpoints
     - -126.9 / -9,763, 194
     - -100.4 / -11,805, 351
   * - instances at placement (no tap, fill, decap)
     - 100,506
     - 99,860
   * - setup / hold after the tree (ps)
     - -13.3 / -10.0
     - -28.2 / -12.5
   * - global route: setup before repair, after repair (ps)
     - -232.9, -22.7
     - -233.7, -8.6 (repaired to 30 ps past zero)
   * - global route: hold after repair (ps)
     - -14.0
     - -10.0 (1,827 hold buffers)
   * - detailed route
     - 78 after iteration 3, 0 at the end; 1 h 51 min, 37.5 GB
     - 32,905, 5,023, 3,777, 124, 0; 58 min, 37.8 GB
   * - extracted setup WNS / TNS (ps)
     - -57.6 / -628
     - -38.9 / -754
   * - extracted hold WNS / TNS at FF (ps)
     - -18.8 / -1,932
     - -10.4 / -161

Global route had no overflow (1,096,471 um, 32.04% of the resource). The worst placed path still
runs from the node register through the byte parity check into the rebase unit (74 endpoints).

Quick sign-off checks
---------------------

``signoff run signoff/ite_slice.toml --only structure,rtl`` on the routed slice::

    FAIL  rtl          7 of 8 items passed, 425 s
            fail pending/*: nothing fails under the pending row ite_slice:rtl: remove the row
    OPEN  structure    6 of 7 items passed, 38 s
            fail listed: 2 [[allow]] names that match no finding: constant_output ch_rsp_op[2], constant_output ch_rsp_status[2]

The random comparison now pairs every register, so the rtl miss of records r17 and r18 is gone
and its row was removed. The two reserved output bits now come from registers whose names
synthesis keeps, so they are no longer constant outputs, and their [[allow]] entry was removed
with its row. The ir row was removed too, ahead of the whole run below, on the reading of the
tag macro grid above.

Whole sign-off run
------------------

``signoff run signoff/ite_slice.toml --record -j 6`` on the routed slice, beside CI on a clean
clone, in 38 minutes::

    SIGNOFF FAIL ite_slice (not signed off): 24 passed; failed: ir; open: size, slack, goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

    FAIL  ir           0 of 2 items passed, 1580 s
            fail drop/VDD: 0.56114 % (at most 0.5), 3.93 mV at u_tag_pipe/g_tag[0].u_tag.u_macro (66.931, 20.4)
            fail drop/VSS: 0.55671 % (at most 0.5), 3.9 mV at u_tag_pipe/g_tag[2].u_tag.u_macro (100.195, 20.016)
    OPEN  size         1 of 2 items passed, 52 s
            fail cells: 91690 cells (at most 84000), buffers and ties aside; 56000 planned
    OPEN  slack        31 of 36 items passed, 634 s
            fail setup/func/SS: -0.038904 ns (at least 0), u_evict/wb_pick_idx[1]$_SDFF_PP0_/QN to u_channel_port/ch_rsp_data[35]$_DFFE_PP_/D; 69 of 32661 endpoints miss
            fail hold/func/TT: -0.007015 ns (at least 0), scan_in[3] to u_top_port/query_node_q[51]$_DFF_P_/SI; 13 of 32661 endpoints miss
            fail hold/func/FF: -0.014318 ns (at least 0), xi_req_src[2] to u_top_port/xin_src[2]$_DFF_P_/D; 255 of 32661 endpoints miss

The tag macro grid halved the drop, from 1.02% to 0.56%, but not below 0.5%, and the ir row had
been taken out before the run on the expectation that it would, so ir failed without a row; the
row stands again with the new figure. Each of the macro grid's M5 straps meets the one M6 supply
strap that crosses a tag macro through a single cut, which now likely sets the drop; wider straps
with two-cut vias, or tag macros placed so that two M6 straps cross each, were not tried. Every
other check passes but size, slack and goals, which stand in the pending list: rtl, structure,
drc, lvs, gatesim (24 of 24), mutants, electrical and clocks among them.

.. list-table::
   :header-rows: 1

   * - figure
     - r18
     - this run
   * - verdict
     - FAIL on two stale rows; open size, rtl, structure, ir, slack, goals
     - FAIL on ir; open size, slack, goals
   * - setup / hold (ps)
     - -57.6 / -17.2 (FF)
     - -38.9 / -14.3 (FF)
   * - static drop
     - 1.02% / 1.02%
     - 0.56% / 0.56%
   * - cells (size check)
     - 92,074
     - 91,690
   * - wire length (um)
     - 911,824
     - 884,801
   * - power (mW)
     - 98.48
     - 98.35

The own layout check (scripts/check_layout.py) passes 4 of 4: utilization 52.2%, pins, SLVT
18.5%, no 256x128 macro. Not run on this slice: flat timing with the top, scan shift, the own clock
tree check and the ECO stage.
