# Gummite-ITE

Gummite-ITE is the lazy-update integrity tree engine of a server memory encryption controller. One
engine serves a group of four DDR5 channels. It caches tree nodes (a 64-bit major counter, 64
six-bit minor counters and a 64-bit MAC per 64-byte node), verifies nodes fetched from memory with a
GF(2^64) polynomial hash, updates counters on writes and writes dirty nodes back lazily, updating
only the parent's cached copy. The block `ite_top` contains four identical hardened slices
(`ite_slice`, one per channel) and a shared top with the crossbar, the ordering logic, the pinned
upper tree levels, the root refresh and a 288-bit mesh pass-through. It is implemented on ASAP7 at
900 MHz with 51 SRAM macros and without the withdrawn 256x128 macro.

![ite_top after routing](runs/images/ite_top_route.png)

The routed top (run r19): four slices along the south edge under the M8 and M9 straps, the top
strip with the hub above them, and the pinned store and root log at the east end of the north edge.

![ite_slice after routing](runs/images/ite_slice_route.png)

The routed slice (run r24, the frozen RTL). The placed top of run r11, the trial top with the
wider channels (r22) and the placed slice are in runs/images as well.

## RTL freeze

The RTL is frozen at commit fd82004: every later commit has the same `rtl/`, and the routed slice
(r16) and the top (r19) are of it. A later RTL change needs a reason from a report, a review or a
failing test, recorded in the run records. Two such reasons are known and not yet acted on: the
slice's byte parity check limits its placed timing (r16), and a PREAD that names a level-1 node
which failed verification in the walk buffer fetches it again, against DR21 (found while writing
the mutant cases).

## Targets and results

Nothing is signed off. Layout figures come from the runs named in the last column (records and
the table in `runs/`). Bench figures come from `signoff run ... --only bench` on the RTL of this
commit. SRAM-path figures rest on typical-only fakeram views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| hit latency | exactly 5 cycles | 5 | bench, test=latency |
| hashed node rate | at most 8 cycles per node per slice | 16.3 (missed) | bench, test=workload |
| conflict answer | at most 5 cycles | 4 | bench, test=latency |
| mesh latency | exactly 2 cycles | 2 | bench, every run |
| bench runs | all pass | 12 of 12 at both levels | bench |
| coverage | 90% of lines and branches | passes at both levels | CI |
| mutants | 85% over all modules, 70% in control | 26 of 30 at both levels (86.7%); control passes | signoff runs of commit b05f385 |
| core clock, placed slice | WNS no worse than -0.056 ns at placement | -100.4 ps, TNS -11.8 ns, 351 endpoints (missed) | r24 |
| core clock, placed top | WNS no worse than -0.056 ns at placement | +8.1 ps on clk, +82.7 ps on mesh_clk (placement-stage slice views) | r14 |
| core clock, routed slice | 1.111 ns | setup -38.9 ps (69 endpoints), hold -14.3 ps at FF (255 endpoints), before any ECO | r24 |
| core clock, routed top | 1.111 ns | setup -135.1 ps (354 endpoints), hold -33.9 ps at FF (176 endpoints), before any ECO | r19, r20 |
| detailed route | no violations | slice 0 (58 min); top 1, an M6 spacing at the edge of slice 1 (1 h 23 min); top after the ECO 0 (1 h 24 min) | r24, r19, r23 |
| whole sign-off runs | SIGNOFF PASS | slice FAIL on ir (0.56%), open on size, slack and goals; top FAIL (clocks, ir, macros, routing; structure on a stale row) | r24, r20 |
| flat timing, both levels | no miss | SS func setup -146.7 ps (217 endpoints across the levels), FF hold -54.5 ps in the top, -43.9 ps across the levels | r20 |
| scan shift | every chain shifts | slice 8 of 8, top 38 of 38 (with the slices' netlists) | r17, r20 |
| clock tree across both levels | within 5% of the period of the mean | slice passes; top fails (port-strip and root-log registers up to 119 ps late at FF) | r20 |
| slice size | about 28,000 instances | 91,690 cells at sign-off (at most 84,000) | r24 |
| SLVT share | at most 35% per level | slice 18.5%, top 0.7% of routed instances | r24, r20 |
| slice utilization | 53% on the routed slice | 52.2% (16,148 um2 of cells and taps, 5,969 um2 of macros) | r24 |
| static drop | 0.5% in the slice, 2% at the top | slice 0.56% on each rail; top 3.32% on VDD, 3.19% on VSS (missed); the next top's grid 1.08% and 0.90% in a probe, not sign-off | r24, r20, r22 |
| channels between slices | at most 12 um | 6.372 um on the routed top; 11.988 um in the flow now (trial) | r15, r22 |
| outline | about twice as wide as tall | 695.52 x 357.75 um (1.94 : 1) on the routed top; 711.072 x 357.75 um (1.99 : 1) in the flow now (trial) | r15, r22 |
| slice outline | | 167.292 x 264.24 um, 44,205 um2 | r16 |
| 256x128 macro | in no netlist | absent (check_layout.py) | r13 |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table
(`doc/design_review.rst`), the reference model and the Murphi models (`make model`), the whole RTL
at full size and its freeze, the bench (all twelve runs pass at both levels) with line and branch
coverage and mutants in CI, the constraints by mode, the flow from synthesis to GDS at both levels,
both levels routed to GDS (slice r24, top r19), a whole sign-off run of each level recorded in
runs/signoff.csv (slice r24, top r20), flat timing and the own checks run on both routed levels
(r20; `make signoff-own`, `make own-sim-checks`, each seen to fail on its bad input with `make
signoff-cases` and `make own-sim-checks-bad`), and an ECO stage whose route ends (r23). The
misses are listed below.

Open, in order of weight:

- Nothing is signed off. The slice's whole run (r24) ends FAIL on ir alone (0.56% against
  0.5%; its row had been taken out on the expectation that the new tag macro grid would clear it,
  and stands again), is open on size, slack and goals, and passes the other 24 checks, rtl and
  structure among them. The top's run (r20) has lvs, equiv, crossings, gatesim,
  bench, coverage, power, drc and sdc passing, and misses slack, electrical, clocks, ir, macros,
  routing and rtl; the top has not been rebuilt since.
- The routed top (r19) is of the old floorplan, whose wires between the port strip and the hub
  cross a slice on M7 for 265 um with no place for a buffer (749 ps of slew, 149 pins over the
  limit, r20), and whose port-strip clock comes the same way. The flow now widens the channels to
  11.988 um with rows, repeats each such wire in a channel, keeps cells over a slice from moving
  into a channel, and gives the clock nets across the row repeaters too. On a trial top to its
  clock tree (r22) no net but the clocks spans the row, but the tree's moves of the port-strip
  groups slow other leaves (hold -104.6 ps after the tree stage, against -20.7 ps on an earlier
  tree); the port strip needs a clock branch of its own. The top of the build folder has been
  rebuilt with this flow on the slice of r24 to its clock tree (r25: setup -54.8 ps and hold -12.4 ps
  after the tree stage, four clock nets repeated), but its global route overflowed by 610 on the
  horizontal layers beside the pinned store's macros (r25), which is the next thing to fix.
- The ECO stage now takes the wires off every net and routes the whole layout again: on the top
  of r19 it ended with no violation in 1 h 24 min (r23), but its new guides took the unbufferable
  wires across the slices by other ways and the top read -113.2 ps and -38.3 ps after extraction,
  against 0.0 ps and -5.9 ps on the routes its repairs were sized on. Keeping the guides of
  unchanged nets is the next step. It is not the default (`ROUTED_STAGE=6_route`).
- The top's static drop (3.32% and 3.19% against 2%, r20) comes from each slice's current
  entering along its centre. M7 straps in the slices' own grid beside each centre and M8 straps at
  5.4 um read 1.08% and 0.90% in a drop probe of the floorplanned top (r22, not sign-off); the
  flow now builds that grid, and no top has been built with it.
- The top still holds the slice abstract of the slice's tree stage (macros check) and misses
  port skew on both clocks and clock slew at the mesh reset synchronizer (r20).
- The slice's timing on its extracted routes (r24): setup -38.9 ps and hold -10.4 ps at FF, before
  any ECO. Its placed WNS is -100.4 ps against -56 ps (r24); the worst placed path runs from the
  node register through the byte parity check into the rebase unit, and the tree stage repairs it.
- The slice has 91,690 cells at sign-off against at most 84,000 (r24). The stored state is about 16,000 flops. PVT_DEPTH is 12, the low end of the
  accepted range.
- The workload reaches 16.3 cycles per hashed node, not 8. With every grant forced (a
  measurement only) the figure did not move, and with level 1 allowed all four ways it fell to
  12.3: four level-1 nodes share three ways per set in the workload, with one level-1 eviction
  buffer.
- Surviving mutants with an argument of equivalence or of no port rule (listed in
  `doc/testbench.rst`), and one whose case was not found: the top's answer FIFO merging entries
  at a depth of six, which no bench case reached.
- CI took 33 minutes (1,962 s) on a clean clone of fb4b7ec, against an aim of 20, mostly the
  top's mutants.
- Weaknesses seen: make has no lock against two runs in one build folder, and a change to a
  script or setting that both levels read reruns the slice unless HOLD_SLICE is given; detailed
  routes of the slice take up to 37.8 GB, so an ECO's route of the slice cannot share the machine
  with another route (one was ended by the out-of-memory handler, r21); the top's hold repair on
  global routes takes over an hour on one thread; a whole sign-off run of the top takes about two
  hours, most of it drc; routability-driven placement is off; the finish step's own drop analysis
  takes the M9 pins as its sources and ignores its bump settings, so its figures are optimistic
  (r22); the slice of r24 was placed by a flow whose cells over a macro could also move sideways
  (22 cells), so a rebuild from the present flow may differ there; scripts/flat_timing.py and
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
    make eco-top            # the top's ECO on its detailed route (eco-slice for the slice)
    make final-top          # the top to GDS around the routed slice
    make views-top-final    # the routed top's abstract and timing models
    make signoff            # both levels to GDS, both whole sign-off runs, then the own checks (outside CI)
    make model              # the Murphi models (outside CI)
    make bench              # the twelve bench runs

The top is built on the routed slice's views by default. `SLICE_VIEW_STAGE=cts` builds it on the
views of the slice after its clock tree, so that the top can be placed and routed while the slice
routes, and `SLICE_VIEW_STAGE=place` on the placement views. `HOLD_SLICE=1` takes the slice's tree
and final databases as they stand, and `HOLD_SLICE=tree` only its tree, so that a change to a
script that both levels read does not rebuild the slice. `HOLD_TOP=route` takes the top's detailed
route as it stands, so that its ECO and finish can read other slice views than it was routed on.
The finish step reads the detailed route as it stands; `ROUTED_STAGE=6_2_eco` makes it read the
ECO's database. The ECO now routes the whole layout again and ends clean (r23), but its new guides
undid most of its repairs on the top, so it is not yet the default.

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
