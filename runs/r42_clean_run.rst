r42: writeback read index, scan inputs in the flow mode, and a clean run
=========================================================================

Slice writeback read index
--------------------------

The rebuilt slice's finish (record r39, without the ECO pass) read setup -36.2 ps at SS from
``u_evict/wb_pick_idx[2]`` to ``u_evict/alarm_par`` and -21.2 ps to
``u_channel_port/ch_rsp_data[41]``. The path spends 377 ps in the placement buffers of the read
index before the first mux gate::

     7   34.4   76.5   60.9  651.5 v u_evict/place13590/Y (BUFx5_ASAP7_75t_L)
     7   18.7   48.7  115.8  767.3 v u_evict/place13577/Y (BUFx5_ASAP7_75t_L)
    39   43.8   96.9   60.4  827.7 v u_evict/place13573/Y (BUFx5_ASAP7_75t_L)
     1    1.7   29.9  139.5  967.2 v u_evict/_30617_/Y (OA211x2_ASAP7_75t_SL)

The index (``cont_idx`` while a writeback is under way, else the registered pick) selects one of
eight 64-bit words and their parity, which feed both the response data and the parity check. It
is now registered once per byte lane in the eviction unit and in the channel port, as the
hash scheduler's read index was in record r35 (commit ce167e0). Synthesis of the new RTL keeps the
24 pick copies and the 24 continuation copies apart; ``scripts/register_fanout.py`` on the mapped
netlist counts 2 loads on each of lanes 0 to 6 (the lane's 2:1 select in the channel port) and
58 to 170 on lane 7, which also takes the writeback line select. The twelve bench runs pass.

Scan inputs in the flow mode
----------------------------

On the global routes of the designed tree (record r41), the top's worst setup paths ran from
``scan_in[1]``, ``scan_in[0]`` and other chains of slice 0 into the slice, at up to -73.3 ps. The
top's scan ports stand at x = 408 to 432 um, beside slice 2, so the chains of slice 0 cross about
270 um of the strip within the half cycle that the flow mode gives them. No sign-off mode times
these paths at the functional clock: the functional mode holds the scan enable low, and the shift
mode runs at 10 ns. The flow mode now times the scan inputs at nine cycles and holds them at the
same edge, as it already did for the scan enable. The SDC checks its premise on every read in the
flow mode and stops when a scan input reaches any endpoint other than a scan input.

.. list-table::
   :header-rows: 1

   * - top, global routes of r41, SS
     - worst setup
     - TNS
     - worst hold (FF)
   * - before (one functional cycle)
     - -73.3 ps (``scan_in[1]`` into slice 0)
     - -325.1 ps
     - -3.7 ps
   * - after (nine cycles, same database)
     - -35.7 ps (``u_pinned_store/kind[0]`` to ``u_low.u_macro/wd_in[159]``)
     - -55.5 ps
     - -3.7 ps

The check failed on a bad input: with the D pin of ``u_pinned_store/kind[0]`` joined to
``scan_in[36]`` in a probe session, reading the SDC stopped with ``ite_top.sdc: scan_in[36] reaches
u_pinned_store/kind[0]$_DFFE_PP_/D, not a scan input``.

The remaining worst path goes through ``u_pinned_store/_5791_``, an AO32x1 on six loads at 371.9 ps
of slew, over the 320 ps limit after the global-route repair. That was not looked into further.

ECO pass and route threads
--------------------------

An ECO pass routes the whole layout again, 60 to 70 minutes on the slice. A pass whose routed
database meets setup and hold at both corners with no slew or capacitance miss, and that makes
none of its clock or constant-net edits, now writes the database out unchanged. Detailed routes
and ECO passes run at 10 threads under the route lock (4 before in a plain ``make``; record r39's
slice route was run by hand at 8).

Timing views by corner
----------------------

Each of the slice's timing views is written in a session of its own, with its corner's Liberty
read first, although the flow's common setup also defines both corners. The fast view of the
routed slice of r30, written again in a session that reads only the fast corner's Liberty, is
identical to the one that the flow wrote (no line differs). Its clock-to-output on
``xo_req_valid`` is 264.8 ps, against 416.0 ps in the slow view.

Constant nets before the detailed route
---------------------------------------

After the global-route repair of r41, 72 pins of the top read up to 482 ps of slew against 320 ps.
Most of them are loads of nets that never switch, such as ``u_crossbar/chosen[177]``, driven by an
AND3x1 with a constant 0 on 35 loads, which the repair skips. The ECO pass replaced such gates by
tie cells beside their loads (5 gates and 44 tie cells on the top of r29), so every top ECO pass
had an edit to make. The replacement now also runs in the global-route stage ahead of the repair
(``flow/constants.tcl``, shared with the ECO pass). On the r41 top's global routes before repair,
it replaced the same 5 gates by 44 tie cells, and the pins over the slew limit went from 754 to
719, the crossbar's 35 constant loads among them.

The rest of the misses after that repair are not constant. ``u_pinned_store/_8409_``, an AO32x1 on
six loads, reads 482 ps on its loads after the repair, which had counted only 4 slew misses in its
second round. Why the repair left it was not found.

Route memory and the allocator
------------------------------

The slice's route keeps about 32 GB between iterations, when little is being routed, so we tested
whether glibc's per-thread allocation arenas hold freed memory. The top's detailed route of r41's
global routes ran with ``MALLOC_ARENA_MAX=2`` at 8 threads in a probe. Its resident memory was
15.1 GB 23 minutes into the first iteration, against 15.9 GB at the end of the first iteration of
the top's route of r28 without the setting. The arenas are not the cause, and the probe was stopped
there. The cause of the route's memory is still not known.

Scan enable in the slice's flow mode
------------------------------------

The clean run's slice read -266.2 ps (TNS -405,663 ps) on its global routes before repair, and its
tree stage's worst paths run from ``scan_en`` to the SE pins through about 950 ps of buffer tree.
``scan_en`` reaches 16,029 scan flops, the SE pins of 13 clock gates and the enables of the 12
macros (a probe on the run's tree-stage database). The flow mode timed it at one functional cycle
in the slice and at nine at the top. The slice now takes the top's multicycle path, and the
timing views are written without it, so that the top's own multicycle path decides at its pins.
This changes the next build's slice, not the run below.

The clean run
-------------

``make signoff`` of commit ce167e0 from a clean clone, with an empty build folder and no HOLD
variable, started at 21:50 UTC. The session had to land before it finished. Wall time and peak
memory of each stage that ended, from ``build/stage_times.txt`` (the two levels run side by side,
so times overlap):

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - peak GB
   * - slice synthesis, floorplan, grid
     - 3
     - 1.1
   * - slice placement (global, stitch, detail)
     - 9
     - 1.2
   * - slice tree stage, then its three tree-stage views
     - 12, 3
     - 2.3
   * - slice global route and repair
     - 21
     - 3.8
   * - slice detailed route, 10 threads
     - 101
     - 37.8
   * - slice ECO pass (repair and whole route)
     - 97
     - 41.6
   * - slice finish, GDS, clock slew, routed views
     - 25
     - 3.3
   * - top synthesis to placement
     - 10
     - 1.5
   * - top tree stage
     - 52
     - 2.2
   * - top global route and repair
     - 98
     - 4.4

The top's detailed route had begun, and the slice's sign-off run was under way, when the session
landed. The cores were oversubscribed for much of the run (the two levels, two probes, a flat
timing run and CI), which is why the slice's route took 101 minutes against 62 in r39 and the
top's tree stage 52 against 26 in r41.

.. list-table::
   :header-rows: 1

   * - slice (flow's own reports)
     - setup at SS
     - hold at FF
   * - tree stage
     - -13.0 ps (``scan_en``)
     - +9.0 ps
   * - global routes, before and after repair
     - -266.2 ps (``scan_en``), +5.3 ps
     - -12.4 ps, +4.9 ps
   * - detailed route (0 violations), as the ECO pass read it
     - -42.0 ps (``u_tag_pipe/p2_node[24]`` to ``p3_cmp_idx[1]``)
     - -1.2 ps
   * - ECO pass on its estimates (649 cells new or changed)
     - +15.1 ps
     - +10.0 ps
   * - finish after the ECO pass's route (0 violations)
     - -10.2 ps
     - +4.6 ps

.. list-table::
   :header-rows: 1

   * - top (flow's own reports)
     - setup at SS
     - hold at FF
   * - tree stage after repair
     - -1.5 ps
     - -38.0 ps
   * - global routes, before and after repair (2,118 hold buffers)
     - -162.6 ps, -51.2 ps
     - -67.3 ps, -6.8 ps

The routed slice's worst path before the ECO pass runs through x1 gates of the PVT compare at up
to 184 ps of slew over long wires, about 47 ps worse than on global routes. The slice's clock
insertion (``max_clock_tree_path``) is 341.3 ps at SS and 234.3 ps at FF in the routed views
against 326.6 ps and 218.4 ps in the tree-stage views, so a top balanced on the tree-stage views
clocks the slices about 15 ps later than it aims. The top's -51.2 ps after its global-route repair
was not read. The slice's picture after the finish is ``runs/images/ite_slice_route_r42.png``.

Not reached
-----------

The top's detailed route, both levels' sign-off runs, the own checks, the top's ECO pass and its
finish. The run does not meet the six hours: the slice's route and ECO pass alone took 3 h 18 min
under the route lock, and the top's global route waited 98 minutes in its hold repair.
