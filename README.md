# Gummite-ITE

Gummite-ITE is the lazy-update integrity tree engine of a server memory encryption controller. One
engine serves a group of four DDR5 channels. It caches tree nodes (a 64-bit major counter, 64
six-bit minor counters and a 64-bit MAC per 64-byte node), verifies nodes fetched from memory with a
GF(2^64) polynomial hash, updates counters on writes and writes dirty nodes back lazily, updating
only the parent's cached copy. The block `ite_top` contains four identical hardened slices
(`ite_slice`, one per channel) and a shared top with the crossbar, the ordering logic, the pinned
upper tree levels, the root refresh and a 288-bit mesh pass-through. It is implemented on ASAP7 at
900 MHz with 51 SRAM macros and without the withdrawn 256x128 macro.

![ite_top after placement](runs/images/ite_top_place.png)

The placed top (run r11): four slices along the south edge, the top strip with the hub, and the
pinned store and root log at the east end of the north edge, with free rows below them for the
routes to the east edge.

![ite_slice after routing](runs/images/ite_slice_route.png)

The routed slice (run r08).

## Targets and results

Nothing is signed off. Layout figures come from the runs named in the last column (records and
the table in `runs/`). Bench figures come from `signoff run ... --only bench` on the RTL of this
commit. SRAM-path figures rest on typical-only fakeram views and are estimates.

The routed slice (r08) is of the RTL of commit e24092d. The top (r11, top RTL of commit 15c6e0e)
was placed and routed globally around that slice, but its detailed route had not finished. The RTL
has changed since (the rebase walk, the slice's placed timing, the pad queue's enables, forms that
Icarus elaborates), so the routed layouts are not of this commit's RTL. RTL freeze is not
declared. CI on commit fff19a3 (a clean clone, empty HOME) passed in 44 minutes.

| target | specification | measured | run |
|---|---|---|---|
| hit latency | exactly 5 cycles | 5 | bench, test=latency |
| hashed node rate | at most 8 cycles per node per slice | 16.3 (missed) | bench, test=workload |
| conflict answer | at most 5 cycles | 4 | bench, test=latency |
| mesh latency | exactly 2 cycles | 2 | bench, every run |
| bench runs | all pass | 12 of 12 at both levels | bench |
| coverage | 90% of lines and branches | passes at both levels | CI |
| mutants | 85% over all modules, 70% in control | slice 25 of 30, top 24 of 30 (missed); control passes | CI |
| core clock, placed slice | WNS no worse than -0.056 ns at placement | WNS -59.9 ps, TNS -1.3 ns, 84 endpoints (missed by 3.9 ps) | r12 |
| core clock, placed top | WNS no worse than -0.056 ns at placement | WNS +8.1 ps on clk, +82.7 ps on mesh_clk (placement-stage slice views) | r14 |
| core clock, routed slice | 1.111 ns | setup -49.2 ps, hold -14.8 ps (FF) | r08, r13 |
| core clock, routed top | 1.111 ns | not reached: detailed route unfinished (-590 ps setup on the global routes, no repair) | r11 |
| detailed route | no violations | slice 0; top 21,105 after iteration 0, unfinished | r08, r11 |
| slice size | about 28,000 instances | 91,672 cells at sign-off (at most 84,000) | r13 |
| SLVT share | at most 35% per level | slice 17.6%, top 0% at placement | r13, r11 |
| slice utilization | 53% on the routed slice | 52.3% | r13 |
| static drop | 0.5% in the slice | 1.02% on each rail (missed) | r13 |
| channels between slices | at most 12 um | 6.372 um | r11 |
| outline | about twice as wide as tall | 695.52 x 357.75 um (1.94 : 1) | r11 |
| slice outline | | 167.292 x 264.24 um, 44,205 um2 | r08 |
| 256x128 macro | in no netlist | absent (check_layout.py) | r13 |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table
(`doc/design_review.rst`), the reference model and the Murphi models (`make model`), the whole RTL
at full size, the bench (all twelve runs pass at both levels) with line and branch coverage in CI,
the constraints by mode, the flow from synthesis to GDS at both levels, the slice routed to GDS
with no detailed-route violation (r08) and its first whole sign-off run (r13), and the own checks
(`make signoff-own`, `make own-sim-checks`, each seen to fail on its bad input with
`make signoff-cases` and `make own-sim-checks-bad`).

Open, in order of weight:

- The routed layouts are not of this commit's RTL. The slice was routed once (r08, RTL of
  e24092d, 1.5 hours of detailed route); the later RTL (rebase walk, placed-timing fixes, the pad
  queue's enables) has been placed (r12, r14) but not routed. RTL freeze is not declared.
- The top has no final database, GDS or whole sign-off run. Its first route (r11) had global
  routes without overflow and was in its second detailed-route iteration (6,830 violations at 80%)
  at this commit; the repairs after global route are skipped for it, since the router crashed on
  them.
- The routed slice misses setup by 49.2 ps (71 endpoints) and hold by 14.8 ps at FF (243
  endpoints, scan_in and input-port registers), and 216 scan-enable pins exceed the 320 ps slew
  limit; no ECO stage has been run yet (r13).
- Placed WNS of the slice on this commit's RTL is -59.9 ps against -56 ps (r12). A further RTL
  pass moved the failing paths but read -74.9 ps, within the run-to-run spread of tens of
  picoseconds, and was not taken.
- The slice's static drop is 1.02% on each rail against 0.5%, at the tag macros on the south edge
  (r13).
- The slice has 91,672 cells at sign-off against at most 84,000 (r13). The stored state (eviction
  buffers, walk buffer, node and write-back registers, PVT, request queue) is about 12,000 flops.
  PVT_DEPTH is 12, the low end of the accepted range.
- The workload reaches 16.3 cycles per hashed node, not 8. With every grant forced (a
  measurement only) the figure did not move, and with level 1 allowed all four ways it fell to
  12.3: four level-1 nodes share three ways per set in the workload, with one level-1 eviction
  buffer.
- Mutants: the slice catches 25 of 30 and the top 24 of 30 over all modules (85% wanted); control
  passes at both levels.
- The random comparison of the routed slice's netlist against its RTL (sign-off's rtl check)
  differed on 15 outputs and 3,173 registers, although the gate-level bench passed every run but
  the one that failed on that RTL. The cause is not known yet.
- CI takes about 40 minutes on this machine, against an aim of 20, mostly the top's mutants
  (30 minutes beside the other runs).
- Weaknesses seen: make has no lock against two runs in one build folder; a change to a script
  that both levels read reruns the slice unless HOLD_SLICE=1 is given; the top's repairs after
  global route are skipped (the router crashed on them); routability-driven placement is off; the
  flow's cts, route and finish stages repeat a 26-line preamble; scripts/flat_timing.py and
  scripts/scan_shift.py repeat their OpenROAD runner.

Every open sign-off item stands in `signoff/pending` with its figure and cause.

## Tools

The project needs the machine's `signoff` command, which is the sign-off: only its `SIGNOFF PASS`
counts as signed off. It also needs Yosys with read_slang, OpenROAD with OpenSTA, Verilator,
Icarus Verilog, KLayout's Python module and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make model` needs Rumur (Debian package `rumur`).

## Use

    make ci                 # the test command: lock, design, bench, coverage and mutant checks, slice placement, early sign-off, floorplan check
    make place              # both levels through placement
    make final-slice        # the slice to GDS
    make views-slice-final  # the routed slice's abstract and timing models, one corner a session
    make global-route-top   # the top through global route and the repairs on it
    make final-top          # the top to GDS around the routed slice
    make views-top-final    # the routed top's abstract and timing models
    make signoff            # both levels to GDS, both whole sign-off runs, then the own checks (outside CI)
    make model              # the Murphi models (outside CI)
    make bench              # the twelve bench runs

The top is built on the routed slice's views by default. `SLICE_VIEW_STAGE=cts` builds it on the
views of the slice after its clock tree, so that the top can be placed and routed while the slice
routes, and `SLICE_VIEW_STAGE=place` on the placement views. `HOLD_SLICE=1` takes the slice's tree
and final databases as they stand, and `HOLD_SLICE=tree` only its tree, so that a change to a
script that both levels read does not rebuild the slice.

`build/` may be a link to a folder outside the checkout. Every result is rebuilt from committed
files, and a stage reruns when the content of its inputs changes. The slice's detailed route takes
about 1.5 hours at 8 threads and up to 38 GB of memory, and the top's about 19 GB, so on a 47 GB
machine the two detailed routes run one after the other.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| sim/ | simulation models of the SRAMs and the clock gate cell |
| tb/ | the top-level testbench and the four-state reset check |
| model/ | the Python reference model and the Murphi models |
| constraints/ | SDC of both levels, by mode |
| flow/, scripts/ | the Tcl stages, the OpenDB scripts and the own checks |
| signoff/ | sign-off configurations, the locked limits, the pending list |
| doc/ | specification, interface, constraints, testbench, review table, rebanking note |
| runs/ | the table of runs, their records and pictures |
| tests/ | unit test of the hash, generated vectors and the own checks' bad inputs |
