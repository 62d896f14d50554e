Top strip 21.6 um taller for the congestion beside the pinned store
===================================================================

The global route of record r25 overflowed by 610, all but three edges between x = 595 and 610 um
over the full height of the strip. That is the west edge of ``u_pinned_store/u_high`` and the first
13 um over it. Two probes were run from the database of r25 and from a new floorplan, each with
``route_repair 0`` (global route only, 4 threads). Then the top was rebuilt from synthesis with the
chosen floorplan (commit b7a9aa2).

Diagnosis
---------

The two 64x256 macros and the root log stand side by side against the north edge at the east end,
pins to the west (x = 597.0, 640.7 and 684.3 um). Their LEF obstructs M1 to M4, so over them only
M6 runs horizontally, and the wires to ``u_low`` and the root log cross ``u_high`` there or in the
34 um of strip below it. A count on the tree database of r25 of the nets with pins on both sides of
a vertical cut, all pins in the strip, found the crossing demand highest right there::

    x (um)        480    560    580    596    600    610    620    660
    nets crossing 1600   2466   2666   2403   1848   1724   1438   467

At x = 600 um the 34 um below the macros plus M6 over them give about 2,300 tracks after the layer
adjustments, against 1,848 nets. The placer had also packed ``u_refresh`` and the pinned store's
logic to 47-64% in the 20 um bins west of the macros, against 17.5% over the whole strip.

Probes
------

.. list-table::
   :header-rows: 1

   * - probe
     - change
     - extra iterations
     - overflow
     - wire (um)
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - r25
     - none
     - 50, then GRT-0116
     - 610
     - 1,818,807
     - not reached
     - not reached
   * - P1
     - adjustments M2 0.35, M3 0.3, M4 0.15, M5 0.1, M6 0.05, M7 0.05 on the tree of r25
     - 17 (7 min 28 s)
     - 0
     - 1,743,196
     - -97.1 / -4,911.7
     - -48.5 / -18,559.2
   * - P3
     - core 375.03 um tall (21.6 um more), from the floorplan, adjustments unchanged
     - 9 (4 min 53 s)
     - 0
     - 2,040,779
     - -106.1 / -3,404.8
     - -57.7 / -3,716.5

The figures are on global-route parasitics before any repair. P3 was taken. It keeps the layer reserve
that the slice's detailed route needed on M2 and M3, and the strip's bottleneck is gone rather than
squeezed. It costs 17% more wire and 6% more die, since the hub's cells spread over the taller strip.
The die is 711.072 x 379.35 um (1.87 : 1), and the macros now leave 55.4 um below them.

Rebuilt top
-----------

The top's make run from synthesis reproduced the probe's tree and global route exactly: after the
tree setup -17.2 ps (TNS -24.2 ps) and hold -54.2 ps (TNS -565.5 ps), and global route without
overflow in 5 min 26 s.

The global route stage then repaired on global-route parasitics (4 threads, 49 minutes, most of it
in hold repair, where every hold buffer routes its nets again incrementally)::

    repair_design       275 slew misses, 455 buffers in 259 nets, 29 resized
    repair_timing       412 setup endpoints: WNS -106.1 -> -60.3 ps (u_slice0/scan_in[6])
    repair_timing -hold 518 endpoints: WNS -57.7 -> +2.1 ps, 4 hold buffers
    repair_design       6 slew misses, 2 buffers
    after the incremental route of the repaired nets:
    worst slack max -88.0      tns max -381.9
    worst slack min -27.6      tns min -27.9

101 pins break the 320 ps slew limit after that last route, though none did before it. The worst
are on two kinds of net. One is ``channel_repeater_1_out``. Its repeater stands in the channel
between slices 1 and 2, and from there it runs 345 um along the port strip on M2 to the port
gates of channels 1 to 3 (1,247 ps at ``u_gate3``). The channel is chosen for the net as a whole,
so a net with loads under three slices gets one channel and a long wire below the row. The other
kind is a scan flop's QN or a small gate with 30 to 35 loads and 13 to 31 fF of wire, in the crossbar
and beside the pinned store (448 ps). The scan flops are on the don't-use list, so repair can only
buffer them. A full global route of the repaired database, as a probe, read setup -42.4 ps and
hold -44.8 ps with 65 slew misses, the same worst values among them. Detailed routing started from
the stage as it stands.

Changes tried on this top's databases
-------------------------------------

* Channel repeaters by load (kept, commit 4c47056). Each signal load across the row now takes
  the channel nearest it, with its own pair of repeaters. Detailed placement of this top's
  stitched database with the change gave 39 pairs for the 35 nets, and no repeated net spans more
  than 60 um below the row (before: one of 345 um). Clock nets keep one channel for all their loads.
* Port registers at both corners (taken out again). A count of the port registers' clock arrivals
  on this top's tree (one corner a session, placement parasitics) found them within 30 ps of the
  mean at SS, except the root log's head (+95 ps) and the mesh stage-one valid flop (+179 ps). At
  FF the port strip's 34 configuration and channel-gate registers were +47 to +52 ps (limit
  55.6 ps), since their long clock wires do not speed up as the tree's buffers do. A tree stage
  that moved each port register over 25 ps late at SS or FF onto the net a level up (58
  registers) estimated -19 / +24 ps (SS / FF) for the configuration registers. The count on its
  finished tree read +59 / +111 ps instead, because the 34 registers of one leaf overloaded the
  net above. A second version moved such a leaf as a whole, in up to four rounds. Run together
  with channel repeaters by load for clock nets as well, it left hold at -156.7 ps after the tree
  stage, and the two changes were not tried apart. Neither is in the flow.

ECO with the routed guides kept
-------------------------------

The ECO stage was tried on the top of record r19 in a version that keeps the guides of unchanged
nets, using ``global_route -start_incremental`` before the repairs and ``-end_incremental`` in
place of a new global route. The repairs reached 0.0 and -5.9 ps as before. After 80 minutes on
one thread, ``global_route -end_incremental`` was still in ``FastRouteCore::mazeRouteMSMD``
(the process's stack), under ``GlobalRouter::updateDirtyRoutes``, and the run was stopped. An
earlier attempt stopped at the same point. That version is not in the repository.

Detailed route, finish and sign-off
-----------------------------------

The top's databases up to the detailed route are of the flow of commit b7a9aa2. The finish,
views and sign-off ran with ``HOLD_TOP=route`` after commit 4c47056 had changed the channel
repeaters, so a build of a later commit from a clean checkout gives a different top.

Detailed route (8 threads) took 1 h 12 min at a peak of 20.5 GB, from 23,726 violations after
the first pass to one after the 64th, an M2 spacing at the pin ``high_rdata[142]`` on the west
edge of ``u_pinned_store/u_high``. The finish step's extraction read setup -174.2 ps
(TNS -9,651.6 ps) and hold -22.5 ps (TNS -775.4 ps). Cells at the end: 66,561 without taps and
fill, 9,977 um2.

``signoff run signoff/ite_top.toml --only layout,timing,logic -j 4`` (commit 900889e, 29 min)::

    SIGNOFF FAIL ite_top (not signed off): 13 passed; failed: rtl; open: routing, ir, slack,
    clocks, electrical

    setup/func/SS       -174.2 ps, 344 of 17,842 endpoints, u_rebase_walk/pointer[0] to req_tag[1]
    hold/func/FF        -22.5 ps, 87 endpoints, u_pinned_store/node[153] to u_low wd_in[153]
    slew/func/SS        261 pins over 320 ps, worst u_gate3/_14_/A 606 ps
    port_skew/SS/clk    128.8 ps (at most 55.6), u_root_log/head[7]; 7 of 367 port registers over
    port_skew/SS/mesh   131.5 ps (at most 50), u_mesh/stage1_valid
    clock slew/TT       69.0 ps (at most 60) on 3 pins of the mesh reset synchronizer
    drop/VSS            2.33% (at most 2), at wire33395 (645.4, 326.2) beside the pinned store
    drop/VDD            passes
    rtl                 12 of 11,503 registers and 8 of 2,589 macro inputs differ, all through
                        two RTL registers with no partner: source_node[129] and
                        u_pinned_store.major_carry[0]

``macros`` now passes, since the top was built on the routed slice's abstract. The two registers
behind the rtl miss only ever load a constant: byte 0's carry of the major counter is always
set, and bit 25 of the rebase walk's request node is the top bit of its fixed level code. Synthesis
replaced each by its constant, while the RTL's copy starts from a random state in the comparison.
The finish step's own drop analysis, fed at the M9 pins, had read 4.22% and 4.46%; sign-off, fed
at the bumps, reads less.

Flat timing across both levels (``make own-sim-checks``)::

    corner mode    setup WNS    setup TNS   hold WNS     hold TNS
    SS     func       -174.2     -12824.4      -22.8       -486.8
    SS     shift       888.1          0.0      -23.3       -520.2
    FF     func        146.5          0.0      -37.0      -3794.1

Whole sign-off run
------------------

``signoff run signoff/ite_top.toml --record -j 8`` from a checkout of commit 900889e and its
pending list, with the routed slice of record r24 (views_final, final.gds). It took 68 min, and
drc ended last::

    SIGNOFF FAIL ite_top (not signed off): 21 passed; failed: rtl; open: routing, ir, slack,
    clocks, electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The figures of the partial run above stand unchanged. drc passes (3 of 3), lvs 7 of 7, gatesim
24 of 24, bench 16 of 16, and mutants, coverage, equiv, crossings, macros and power pass. rtl
failed without a pending row, since the row had been taken out on the expectation that synthesis
with kept names would clear it, as on the slice. The row now stands with the cause above. A run
of the rtl check alone after that is below.

.. list-table::
   :header-rows: 1

   * - check
     - r20 (old floorplan)
     - r26
   * - setup at SS
     - -135.1 ps, 354 endpoints
     - -174.2 ps, 344 endpoints
   * - hold at FF
     - -33.9 ps, 176 endpoints
     - -22.5 ps, 87 endpoints
   * - slew at SS
     - 149 pins, worst 749 ps
     - 261 pins, worst 606 ps
   * - port skew clk / mesh_clk
     - 123 / 56 ps
     - 128.8 / 131.5 ps
   * - static drop VDD / VSS
     - 3.32% / 3.19%
     - passes / 2.33%
   * - macros
     - failed (tree-stage abstract)
     - passes
   * - routing
     - one M6 spacing
     - one M2 spacing

The rtl check alone (``--only rtl``, after the rtl row was added) reads ``open: rtl`` with the
same 12 registers and 8 macro inputs.

Own checks
----------

``make signoff-own`` and ``make scan-shift xprop`` on this top and the slice of record r24:

* layout: slice 4 of 4 and top 6 of 6 pass (outline 711.07 x 379.35 um, 1.87; channels 11.988 um;
  pins in order; 868 channel pins under their slices' pins; SLVT 2.1% of 66,568 instances; no
  256x128 macro).
* clock tree: the slice passes. The top fails: at SS the root log's registers and its macro's
  clock pin are up to 147.2 ps after the mean of 733.1 ps (581 pins outside the 55.5 ps window),
  and the mesh stage-one valid flop 139.7 ps after the mesh_clk mean. At FF they are up to 128.1
  and 112.5 ps late.
* combined drop: fails, since the ir check of both levels is open and gives no figure.
* scan shift: slice 8 of 8 chains, top 38 of 38 with the slices' netlists (1,318 s).
* four-state reset check: passes (chN_req_ready high on all four channels 69 cycles after rst_n).

Global route of the next top (probe)
------------------------------------

The flow of commit 4c47056 (channel repeaters by load), run from the floorplan to the end of the
global route stage in a scratch folder, 4 threads, same synthesis::

    stage                                   r26               probe
    repeater pairs at placement             35                39
    global route, before repair             -106.1 / -57.7    -186.3 / -60.4 ps (setup / hold)
    after repair and the last route         -88.0 / -27.6     -46.8 / -13.4 ps
    setup TNS after repair                  -381.9            -177.8 ps
    slew misses after the last route        101               44
    worst slew                              1,247 ps          451 ps (u_crossbar/_4842_/C)

The port strip's long net is gone. The 35-load crossbar select and the scan flops' QN outputs
remain. The probe was not routed in detail.
