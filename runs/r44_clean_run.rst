r44: a clean run, threshold-voltage ECO, constant gates before the global route
===============================================================================

The run
-------

``make signoff`` of commit 57b1a05 in an empty build folder, started at 04:17:40 UTC. Against
r42 (commit ce167e0) the commit carries the slice's flow-mode multicycle path from the scan
enable, the slice's minimum output delays by group (r43), the constant-gate replacement in the
global-route stage, and the top tree stage's allowance of 15 ps for the slice's routed insertion
(see below).

At 05:15 the top's global-route stage stopped on EST-0104 (DR44). Commit 91d0023 moves the
constant-gate replacement ahead of the global route, aims the global-route repairs at a 250 ps
slew limit (DR45) and adds the threshold-voltage step to the ECO pass (DR43). It was pulled into
the run's checkout at 05:20, while the slice was in its detailed route:

- the first ``make`` (``signoff-slice final-top``) went on with the slice; its ECO pass, which had
  not started, reads the new ``flow/eco.tcl`` and ``flow/vt_repair.tcl``;
- the outer ``make signoff`` was ended before its second step, since that step would have built
  the slice's global route again: the slice's stage ran on the old ``flow/global_route.tcl``, whose
  only difference for the slice is the slew target (it had no constant gate);
- the top's global route was started again by a second ``make build/ite_top/6_route.odb`` on the
  same tree-stage database; only that stage ran again.

So the slice through its detailed route and the top through its tree stage are of 57b1a05, and
the later stages of 91d0023, with the slice's global route not yet built with the 250 ps target.
A clean run of one commit is still to be made (DR26).

Top tree stage: allowance for the slice's routed insertion
----------------------------------------------------------

The routed slice of r42 read 341.3 ps of insertion (``max_clock_tree_path``) at SS and 234.3 ps at
FF, against 326.6 ps and 218.4 ps in its tree-stage views, so a top balanced on the tree-stage
views clocked the slices about 15 ps late against the routed views that its ECO pass and sign-off
read. The top's tree stage now adds 15 ps to the insertion that it reads from tree-stage views. In
r44 it read 341.8 ps (326.8 ps and the allowance), put the slice pins at 372.2 to 377.4 ps against
a target of 383.7 ps, and the top's registers at a mean of 735.5 ps after 19 delay buffers below
the root. The top's tree stage took 21.6 minutes (52.1 in r42).

Routed slack against global-route slack (probe on r42)
------------------------------------------------------

On the slice of r42, the worst path after detailed routing (-42.0 ps, ``u_tag_pipe/p2_node[24]``
to ``u_tag_pipe/p3_cmp_idx[1]``) read +16.0 ps on the global routes of the same database. Its
clock arrivals are about 30 ps earlier once routed at both ends (launch 368.8 to 336.7 ps, capture
323.6 to 294.6 ps), so the skew is nearly the same, while its data path is 57 ps longer (1,010 to
1,067 ps): the wire from ``place16145`` (BUFx6f on 25 loads) to ``place16144`` takes 77.3 ps at
238.6 ps of slew against 57.8 ps and 181.3 ps, and each gate behind a long wire a few ps more.

Over all 111,684 nets with one driver, the slowest load's slew once routed against its estimate on
global routes: nets estimated under 50 ps read a median 0.96 of the estimate, those from 100 to
260 ps a median 1.02 to 1.04 and a tenth of them 1.14 to 1.15 or more, up to 1.31. Two nets
crossed the 320 ps limit only once routed (``u_pvt/net11772``, 60 pins, 296.6 to 332.3 ps;
``walk_fill_data[44]``, 3 pins, 253.2 to 324.6 ps). 68 nets read over 256 ps once routed, one on
global routes. The global-route stage's repairs now aim at 250 ps (DR45).

Threshold-voltage ECO (probe on r42)
------------------------------------

On the routed slice of r42 with its extracted parasitics at SS and FF, ``flow/vt_repair.tcl``
(as committed in 91d0023) gave:

.. list-table::
   :header-rows: 1

   * - step
     - setup (SS)
     - hold (FF)
     - slew misses
     - time
   * - as routed
     - -42.0 ps (TNS -188.4 ps)
     - -1.2 ps (TNS -2.5 ps)
     - 22
     -
   * - drivers to a faster flavour for slew
     - -42.0 ps
     - -1.2 ps
     - 20 (1 swap)
     - 1 s
   * - resizer's threshold-voltage move for setup, 15 ps margin
     - +15.1 ps (TNS 0)
     - -1.2 ps
     - 20
     - 26 to 47 s
   * - slower flavours on hold paths, 5 ps margin, 30 ps setup guard
     - +15.1 ps
     - +2.9 ps (TNS 0)
     - 20
     - 5 s (48 swaps)

Every instance kept its place and a flavour of its master (``footprints_kept``), and the SLVT
share was 16.9% of 116,981 instances. The three hold misses ran from a scan flop through two RVT
hold buffers to a scan input, so only the launching flop could change flavour: the first version
of the hold step skipped flops and swapped nothing useful. The 20 remaining slew misses are the
loads of ``u_pvt/place11772`` (BUFx10, 59 loads, 320 to 343 ps), which a faster flavour does not
bring under the limit; only a new or larger cell does, and with it a whole route.

Two of the probe's own errors were found and fixed before the commit: the hold step first read
``-slack_max`` through a unit conversion that selected all 49,217 endpoints, and it crashed
(signal 11 in ``sta::Path::vertex``) when it queried a pin's clocks between reading paths, which
invalidates them; it now reads every path in full first.

Stage times and results
-----------------------

The logs of this run were not kept (the build folder was on a machine since replaced), so the
figures below are those read from the logs and ``build/stage_times.txt`` during the run.

.. list-table::
   :header-rows: 1

   * - stage
     - slice
     - top
   * - synthesis
     - 160 s
     - 76 s
   * - placement (global, detailed)
     - 328 s, 94 s
     - 304 s, 180 s
   * - tree stage
     - 607 s
     - 1,294 s (before repair -80.6 ps setup, -144.6 ps hold; after +5.8 ps, -21.8 ps; 5,000 hold buffers)
   * - global route and repairs
     - 1,151 s (before repair -49.8 ps, -15.6 ps; after +3.5 ps, +9.7 ps; 1,228 hold buffers)
     - 353 s to EST-0104, then 3,722 s on 91d0023 (before repair -255.7 ps setup, -49.9 ps hold)
   * - detailed route
     - 3,505 s, 40.0 GB peak, 0 violations
     - 3,798 s, 20.8 GB peak, 0 violations
   * - ECO pass
     - 355 s (setup -21.0 ps to +15.6 ps, hold +1.0 ps to +7.1 ps on extracted parasitics)
     - not run
   * - finish, GDS, views, clock slew
     - 194 s, 30 s, 73 to 84 s, 478 s
     - not run

The slice's ECO pass ran the resizer's threshold-voltage move for setup, which swapped 9 cells and
destroyed the wires of the nets that it touched. The pass kept the routes because its result met
timing, so 28 nets were left open. The slice's sign-off then read SIGNOFF FAIL:

- routing, lvs and parasitics failed on the 28 open nets, and rtl on 84 registers, which we read
  as a result of the same opens;
- electrical failed on its port buffer rule (``scan_in[0]`` drove a scan input directly);
- record failed on the figures it compares;
- ir and slack raised nothing but a stale pending row (setup +17.2 ps), on the same open nets;
- 19 checks passed, among them drc, mutants, gatesim, equiv, bench, clocks, sdc, power, grid,
  placement and size.

With open nets this is no sign-off of ir or slack, so both items stay pending. The ECO pass now
makes its own threshold-voltage swaps with ``replace_cell``, which keeps wires, checks that no
wired net lost its wires, and gives every input port that drives logic a buffer at its pin (DR43). The top's
ECO pass, finish and sign-off were not run.
