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

The routed slice (run r16, the frozen RTL). The placed top of run r11 and the placed slice are in
runs/images as well.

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
| core clock, placed slice | WNS no worse than -0.056 ns at placement | -126.9 ps, TNS -9.8 ns, 194 endpoints (missed) | r16 |
| core clock, placed top | WNS no worse than -0.056 ns at placement | +8.1 ps on clk, +82.7 ps on mesh_clk (placement-stage slice views) | r14 |
| core clock, routed slice | 1.111 ns | setup -57.6 ps (59 endpoints), hold -17.2 ps at FF (200 endpoints) | r16, r18 |
| core clock, routed top | 1.111 ns | setup -135.1 ps (354 endpoints), hold -33.9 ps at FF (176 endpoints), before any ECO | r19, r20 |
| detailed route | no violations | slice 0 (1 h 51 min); top 1, an M6 spacing at the edge of slice 1 (1 h 23 min) | r16, r19 |
| whole sign-off runs | SIGNOFF PASS | slice FAIL on two stale pending rows, otherwise open; top FAIL (clocks, ir, macros, routing; structure on a stale row) | r18, r20 |
| flat timing, both levels | no miss | SS func setup -146.7 ps (217 endpoints across the levels), FF hold -54.5 ps in the top, -43.9 ps across the levels | r20 |
| scan shift | every chain shifts | slice 8 of 8, top 38 of 38 (with the slices' netlists) | r17, r20 |
| clock tree across both levels | within 5% of the period of the mean | slice passes; top fails (port-strip and root-log registers up to 119 ps late at FF) | r20 |
| slice size | about 28,000 instances | 92,074 cells at sign-off (at most 84,000) | r18 |
| SLVT share | at most 35% per level | slice 17.3%, top 0.7% of routed instances | r17, r20 |
| slice utilization | 53% on the routed slice | 52% (design area 22,120 um2) | r16 |
| static drop | 0.5% in the slice, 2% at the top | slice 1.02% on each rail; top 3.32% on VDD, 3.19% on VSS (missed) | r18, r20 |
| channels between slices | at most 12 um | 6.372 um | r15 |
| outline | about twice as wide as tall | 695.52 x 357.75 um (1.94 : 1) | r15 |
| slice outline | | 167.292 x 264.24 um, 44,205 um2 | r16 |
| 256x128 macro | in no netlist | absent (check_layout.py) | r13 |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table
(`doc/design_review.rst`), the reference model and the Murphi models (`make model`), the whole RTL
at full size and its freeze, the bench (all twelve runs pass at both levels) with line and branch
coverage and mutants in CI, the constraints by mode, the flow from synthesis to GDS at both levels,
both levels routed to GDS (r16, r19), one whole sign-off
run of each level recorded in runs/signoff.csv (r18, r20), flat timing and the own checks run on
both routed levels (r20; `make signoff-own`, `make own-sim-checks`, each seen to fail on its bad
input with `make signoff-cases` and `make own-sim-checks-bad`), whose misses are listed below.

Open, in order of weight:

- Nothing is signed off. The slice's whole run (r18) ended FAIL only on two pending rows that had
  nothing left under them (gatesim, record; both removed), and is otherwise open on size, rtl,
  structure, ir, slack and goals. The top's (r20) has lvs, equiv, crossings, gatesim, bench,
  coverage, power, drc and sdc passing, and misses slack, electrical, clocks, ir, macros, routing
  and rtl (the synthesis naming below).
- The top's wires across the slices. Signals and clocks between the port strip below the slices and
  the hub above them cross a slice on M7 with no place for a buffer on about 265 um, and reach 749 ps
  of slew against 320 ps (149 pins at SS, r20). The clock to the port-strip registers crosses the same
  way, so those registers sit up to 166 ps away from their neighbours at FF, which sets the top's
  hold misses. The floorplan needs rows in the channels between the slices (the specification
  allows 12 um; they are 6.372 um), so that each crossing can be buffered halfway.
- The top's timing before ECO (r20): setup -135.1 ps over 354 endpoints, mostly in the pad port,
  where routed nets load weak drivers more than their estimates; hold -33.9 ps at FF over 176.
  Port skew on clk reads 123 ps against 55.6 ps and the mesh reset synchronizer's clock slew 156 ps
  against 60 ps. An ECO stage on the routed database is written (`make eco-top`, `make
  eco-slice`): its repairs took the slice to setup +0.2 ps and hold -12.0 ps, and the top to
  setup 0.0 ps and hold -5.9 ps, on the extracted routes before the ECO's route; but that route
  stopped with DRT-1231 (a pin without access point, on an unchanged net) on the slice and,
  twice, on the top (r21), so neither level has an ECO'd database yet.
- The top was placed and routed on the slice's views after its clock tree, so its database holds
  that abstract, which differs from the routed slice's in 12 obstruction layers (macros check), and
  its tree was balanced against the slice's latency at that stage.
- The own layout check fails the top's pins (r20): on the north edge the group of clk does not
  lie wholly west of the group of pad_rsp_data, and scan_in and scan_out do not run from bit 0
  upwards. The pin script puts the mesh chains' ports (scan_in and scan_out 36 and 37) at the
  north-west and north-east corners on purpose, beside their registers, and the check's pin groups
  (scripts/check_floorplan.py) do not allow for them yet.
- Static drop: the top reads 3.32% on VDD and 3.19% on VSS at the middle of slice 0 against 2%, and
  the slice alone 1.02% against 0.5% at its tag macros (r18, r20).
- The rtl check's differences on the slice come from synthesis: three state machines were recoded
  one-hot under their RTL names and flops took the names of aliases, so the check paired registers
  wrongly. Synthesis now keeps register names and encodings (commit e5e8e49), which cleared the check
  on an unplaced slice netlist; no routed layout has been rebuilt with it yet.
- The slice has 92,074 cells at sign-off against at most 84,000 (r18). The stored state is about
  16,000 flops. PVT_DEPTH is 12, the low end of the accepted range.
- The slice's placed WNS is -126.9 ps against -56 ps on the frozen RTL (r16). The byte parity
  check of the node register, rewritten as generate blocks for Icarus, keeps its per-byte error
  nets apart, and the tree stage repairs the path (-13.3 ps after the tree).
- The workload reaches 16.3 cycles per hashed node, not 8. With every grant forced (a
  measurement only) the figure did not move, and with level 1 allowed all four ways it fell to
  12.3: four level-1 nodes share three ways per set in the workload, with one level-1 eviction
  buffer.
- Surviving mutants with an argument of equivalence or of no port rule (listed in
  `doc/testbench.rst`), and one whose case was not found: the top's answer FIFO merging entries
  at a depth of six, which no bench case reached.
- CI took 34 minutes (2,056 s) on a clean clone of ebba771 beside the top's own checks, against an
  aim of 20, mostly the top's mutants.
- Weaknesses seen: make has no lock against two runs in one build folder, and a change to a
  script or setting that both levels read reruns the slice unless HOLD_SLICE is given; detailed
  routes of the slice take up to 37.5 GB, so an ECO's route of the slice cannot share the machine
  with another route (one was ended by the out-of-memory handler, r21); the top's hold repair on
  global routes takes over an hour on one thread; a whole sign-off run of the top takes about two
  hours, most of it drc; routability-driven placement is off; scripts/flat_timing.py and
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
