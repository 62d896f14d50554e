r54: the slice of the present RTL routed and finished, the top's tree stage and its clock checks
==============================================================================================

``make -k -j2 final-slice cts-top`` of commit f64ddc3 (the RTL of e87bb07) in an empty build
folder on a new machine, started at 01:04 UTC, nothing else running. Then, on commit 99c4672,
``make HOLD_SLICE=tree cts-top`` (the slice's tree of this run held, its views written again),
the slice's drop alone (``signoff run signoff/ite_slice.toml --only ir``) and CI beside it; then
the same make on 443d96f.

The slice
---------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 185 s
     -
   * - placement
     - 529 s (global, scan stitching, detailed)
     -
   * - tree stage
     - 960 s
     -
   * - global route and repairs
     - 2,381 s (4.4 GB)
     - setup +3.4 ps, hold +9.1 ps (FF), no overflow, as in r53
   * - detailed route
     - 7,393 s (39.8 GB peak, 10 threads)
     - 0 violations
   * - ECO pass
     - 63 s extraction, 630 s pass
     - as routed -3.2 ps / -1.1 ps; after the threshold-voltage swaps +15.1 ps / +0.5 ps, routes
       kept
   * - finish and GDS
     - 259 s and 33 s
     - setup +15.1 ps, hold +0.5 ps (the finish step's own report)
   * - clock slew check
     - 622 s
     - passes: 19,707 clock pins at SS, FF and TT in both modes, none over its limit, the highest
       159.4 of 320 ps at ``clkbuf_leaf_15_u_evict/g_buffer[1].g_data.data_clk/A`` (SS)

Setup and hold are the flow's own, at SS and FF. The routed slice is in the README's picture.

The top's tree stage, commit f64ddc3
------------------------------------

Synthesis 106 s, placement 886 s, tree stage 4,071 s: before the stage's repair setup -57.4 ps
(1,782 endpoints, the worst into ``u_crossbar/g_retry[0].u_queue/entry[31]``) and hold -113.7 ps,
after it -3.9 ps and +9.5 ps. The delay buffers ahead of leftover hold endpoints found none.

We ran the project's clock tree and clock slew checks (``scripts/clock_tree.py``,
``scripts/clock_slew.py``) by hand on the tree stage's database with its placement estimates
written as a SPEF, as ``make cts-clock-tree-top`` does, but without the routed slice's clock
report, which this run does not have; the clock tree check therefore fails on the four slice pins
whatever else it finds.

The clock slew check failed on 36 clock pins: in each of the three corners and two modes, 2 pins
over 320 ps and the 4 slice clock pins without a limit::

    over  u_gate1/port_reset_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L, clk) 394.0 ps, limit 320.0 ps   (SS)
    over  u_mesh/stage1_valid$_SDFF_PN0_/CLK (SDFHx3_ASAP7_75t_R, mesh_clk) 389.0 ps, limit 320.0 ps
    no limit  u_slice0/clk (ite_slice, clk) 21.9 ps   (and slices 1 to 3)

The clock tree check found, besides the slice pins::

    SS clk: 8895 registers 703.7 to 814.9 ps, mean 730.8 ps, window 55.5 ps, 1 outside
    SS mesh_clk: 580 registers 343.2 to 508.4 ps, mean 356.8 ps, window 50.0 ps, 2 outside
    FF mesh_clk: 580 registers 233.3 to 373.6 ps, mean 247.5 ps, 2 outside
    FAIL clock_tree: SS clk: u_gate1/port_reset_n$_DFF_P_/CLK is +84.1 ps from the mean (at most 55.5)
    FAIL clock_tree: SS mesh_clk: u_reset/u_mesh_sync/sync_meta$_DFF_P_/CLK is +151.7 ps from the mean (at most 50.0)
    FAIL clock_tree: SS mesh_clk: u_reset/u_mesh_sync/sync_out$_DFF_P_/CLK is +116.5 ps from the mean (at most 50.0)
    FAIL clock_tree: FF mesh_clk: u_reset/u_mesh_sync/sync_meta$_DFF_P_/CLK is +126.2 ps from the mean (at most 50.0)

Both checks failed in the same way, on the same pins and counts, in a ``make signoff`` of f64ddc3
run on two other machines, where they were the checks on the routed top (the mesh synchronizer's
first stage +95.5 ps at FF there); those reports are not kept here.

What the database shows (clock paths read from the tree stage's database):

- The mesh's two synchronizer flops stand at (380, 364) and (381, 329) um, beside the tree's
  root at (355, 327), while the mesh clock's other registers stand at the west and east edges.
  The builder put both on an east-edge leaf (``clkbuf_leaf_14_mesh_clk``, ``clkbuf_leaf_22_mesh_clk``
  at x = 681 and 685 um), and its net repair then carried their clock back west through two wire
  buffers, about 140 um of unrepeated wire at the end. The tree stage's move of late registers to
  the nearest leaf did nothing: their own nets, driven from x = 519 and 523 um, were the nearest
  leaves.
- ``u_mesh/stage1_valid`` at (384, 284) um hung on a buffer of its own that the port-register step
  had put beside its tap at x = 183 um, 243 um away.
- ``u_gate1/port_reset_n`` at the foot of the channel between slices 0 and 1 (y = 3.5 um) was the
  only low load of the channel branch's last net: 60 loads, the rest at y = 152 to 272 um, from a
  BUFx12f at y = 221 um.
- The four slice pins have no limit because ``write_timing_model`` writes no ``max_transition``.

Commit 99c4672
--------------

The tree stage gives each register more than 100 um from its clock driver a route of its own
(``doc/constraints.rst``, Clock tree), and the slice's views carry each input pin's slew limit.

The new section of ``flow/cts.tcl`` was first run by itself on the tree stage's database of
f64ddc3 (a session that loads it with both corners and the constraints and runs the section),
then the same two checks (the slew check at SS and FF in func mode only). Five registers got
routes::

    u_gate1/port_reset_n: 222.4 um from its driver, 6 buffers fed 11 levels up, 814.9 -> 724.6 ps (mean 730.8)
    u_root_log/tail[5]:   119.7 um, 7 buffers fed 13 levels up, 734.1 -> 728.9 ps
    u_mesh/stage1_valid:  243.4 um, 3 buffers fed 5 levels up, 6 delay buffers, 355.8 -> 341.9 ps (mean 356.8)
    u_reset/u_mesh_sync/sync_meta: 144.2 um, 2 buffers fed 8 levels up, 7 delay buffers, 508.7 -> 359.4 ps
    u_reset/u_mesh_sync/sync_out:  144.2 um, 2 buffers fed 8 levels up, 8 delay buffers, 474.0 -> 363.0 ps

(arrivals at SS, as the stage reads them). Then::

    SS clk: 8895 registers 701.0 to 780.2 ps, mean 731.1 ps, 0 outside; SRAM clock pins 734.5 to 780.4 ps
    SS mesh_clk: 580 registers 338.9 to 373.7 ps, mean 356.0 ps, 0 outside
    FF clk: 8895 registers 432.0 to 494.0 ps, mean 455.9 ps, 0 outside
    FF mesh_clk: 580 registers 196.8 to 262.9 ps, mean 246.7 ps, 0 outside
    SS func: 11142 clock pins, 0 over their limit, 4 without one (the views of f64ddc3)

A first form of the section placed the route's first buffer at the first feed's driver and, when
it climbed, joined it to a higher net from there: that net gained about 100 um of wire, and the
root log's registers, below it, came 16 ps later and left 10 pins outside the window at SS. The
committed form builds the route again from the new feed's driver at each climb.

The slice's views, written again by the new ``flow/views.tcl`` from the slice's tree, give all 502
input pins ``max_transition : 320.00``.

The top's flow on 99c4672 (``make HOLD_SLICE=tree cts-top``) ran again from synthesis, since its
settings file changed, on the slice's new tree-stage views (placement 362 s and 570 s). Its tree
stage stopped after 2,992 s in the new section::

    Error: cts.tcl, 959 TypeError in method 'sta_to_db_pin', argument 1 of type 'Pin *'

The section's log had reached ``u_config/inject_hash``. When a route was built again from the
next net up, the buffers left without loads below were removed before the new route took its feed,
so a chain of single-load nets was removed up to and past that feed, and the next build read a
deleted net. Commit 443d96f removes them once the new route is fed; run alone on r54's tree-stage
database it gives the same five routes as above. The tree stage of 443d96f on the re-placed top was
started at 06:18 and had not ended when this record was written, so the section has not yet run
as part of a whole tree stage.

The slice's drop
----------------

``signoff run signoff/ite_slice.toml --only ir --out build/signoff/ite_slice_ir`` on the
finished slice of this run, beside CI (2,467 s, most of it the activity simulation's build)::

    PASS  ir           2 of 2 items passed, 2467 s
            note: static, with ideal supplies: VDD over its 48 pin shapes on M6; VSS over its 49 pin shapes on M6
    drop/VDD: 0.42357 % (at most 0.5), 2.96 mV at u_tag_pipe/g_tag[0].u_tag.u_macro (66.931, 20.4)
    drop/VSS: 0.42629 % (at most 0.5), 2.98 mV at u_tag_pipe/g_tag[0].u_tag.u_macro (66.931, 20.016)

The slice of r52 (RTL of ee486fc) read 0.522% on VDD at an SRAM clock buffer; why this slice
reads less was not read. Sign-off had found nothing failing under the drop's pending row in the
runs on other machines, and the row is gone.

Not run
-------

The top's global route, detailed route, ECO pass and finish, the sign-off runs of both levels
(but the slice's drop) and the own checks that need a routed top. The far-register routes and
the view limits are therefore not yet confirmed on a routed top, where the checks above failed.
