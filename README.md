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

The routed top (run r28, finished; its whole sign-off run is not yet made): four slices along the
south edge under the M8 and M9 straps, the top strip with the hub above them, and the pinned store
and root log at the east end of the north edge. The picture is the finish step's own
(scripts/stream_gds.py).

![ite_slice after routing](runs/images/ite_slice_route.png)

The routed slice (run r24, the frozen RTL). The placed top of run r11, the trial top with the
wider channels (r22) and the placed slice are in runs/images as well.

## RTL freeze

The RTL is frozen at commit fd82004, and the routed slice (r16, r24) is of it. A later RTL change
needs a reason from a report, a review or a failing test, recorded in the run records. One has
been made: commit e2fd387 takes out of the top's RTL two registers that only ever load a constant
(`u_pinned_store.major_carry[0]` and bit 25 of the rebase walk's request node), on which the rtl
check of the routed top failed (record r26). Synthesis had replaced each by its constant, while
the RTL's copy starts from a random state in the comparison. The slice's RTL is unchanged. The
top of r28 is of the RTL after that commit. Two more reasons are known and not yet acted on: the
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
| mutants | 85% over all modules, 70% in control | slice 26 of 30 (86.7%); top 25 of 30 (83.3%, missed) in the draw over the RTL of e2fd387; control passes at both levels | slice: signoff runs of commit b05f385; top: CI run of commit 6781d8d |
| core clock, placed slice | WNS no worse than -0.056 ns at placement | -100.4 ps, TNS -11.8 ns, 351 endpoints (missed) | r24 |
| core clock, placed top | WNS no worse than -0.056 ns at placement | +8.1 ps on clk, +82.7 ps on mesh_clk (placement-stage slice views) | r14 |
| core clock, routed slice | 1.111 ns | setup -38.9 ps (69 endpoints), hold -14.3 ps at FF (255 endpoints), before any ECO | r24 |
| core clock, routed top | 1.111 ns | sign-off: setup -174.2 ps (344 endpoints), hold -22.5 ps at FF (87 endpoints), before any ECO (r26); flow's own extraction: setup -73.3 ps, hold -26.9 ps at FF (r28, no sign-off run) | r26, r28 |
| detailed route | no violations | slice 0 (58 min); top 0 (1 h 15 min at 8 threads; r26 had 1, an M2 spacing at a pin of the pinned store's high macro) | r24, r28 |
| whole sign-off runs | SIGNOFF PASS | slice FAIL on ir (0.56%), open on size, slack and goals; top FAIL on rtl (its row had been taken out before the run; open with its row in a run of rtl alone), open on routing, ir, slack, clocks, electrical, levels and goals | r24, r26 |
| flat timing, both levels | no miss | SS func setup -174.2 ps (114 endpoints in the top, 246 across the levels, 276 inside the slices), FF hold -37.0 ps across the levels, -22.5 ps in the top, -10.4 ps inside the slices | r26 |
| scan shift | every chain shifts | slice 8 of 8, top 38 of 38 (with the slices' netlists) | r26 |
| clock tree across both levels | within 5% of the period of the mean | slice passes; top fails (the root log's registers and macro up to 147 ps late at SS, 581 pins outside the window; the mesh stage-one valid flop 140 ps late) | r26 |
| slice size | about 28,000 instances | 91,690 cells at sign-off (at most 84,000) | r24 |
| SLVT share | at most 35% per level | slice 18.5%, top 2.1% of routed instances | r24, r26 |
| slice utilization | 53% on the routed slice | 52.2% (16,148 um2 of cells and taps, 5,969 um2 of macros) | r24 |
| static drop | 0.5% in the slice, 2% at the top | slice 0.56% on each rail; top VDD passes, VSS 2.33% (missed) | r24, r26 |
| channels between slices | at most 12 um | 11.988 um on the routed top | r26 |
| outline | about twice as wide as tall | 711.072 x 379.35 um (1.87 : 1) on the routed top | r26 |
| slice outline | | 167.292 x 264.24 um, 44,205 um2 | r16 |
| 256x128 macro | in no netlist | absent (check_layout.py) | r13 |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table
(`doc/design_review.rst`), the reference model and the Murphi models (`make model`), the whole RTL
at full size and its freeze, the bench (all twelve runs pass at both levels) with line and branch
coverage and mutants in CI, the constraints by mode, the flow from synthesis to GDS at both levels,
both levels routed to GDS on the designed floorplan, the top on the routed slice's views (slice
r24, top r26), a whole sign-off run of each level recorded in runs/signoff.csv (slice r24, top
r26), and flat timing and the own checks run on the routed levels (r26; `make signoff-own`,
`make own-sim-checks`, each seen to fail on its bad input with `make signoff-cases` and
`make own-sim-checks-bad`). The misses are listed below.

The routed top of r26 was placed and routed by the flow of commit b7a9aa2, on the RTL before
commit e2fd387. Its finish and sign-off ran with `HOLD_TOP=route` after commit 4c47056 changed the
channel repeaters. A build of this commit from a clean checkout gives a different top: the top of
record r28, rebuilt from synthesis on the new RTL with the flow of commit 4f98826 and routed (on
global routes after repair: setup -28.1 ps, TNS -41.2 ps, hold +5.8 ps, 62 slew misses, no
overflow; detailed route with no violations; after finish, on the flow's own extraction in its
two-corner session: setup -73.3 ps, TNS -1,415.5 ps, hold -26.9 ps at FF). It has no sign-off run.

Open, in order of weight:

- Nothing is signed off. The slice's whole run (r24) ends FAIL on ir alone (0.56% against
  0.5%), is open on size, slack and goals, and passes the other 24 checks. The top's whole run
  (r26) ends FAIL on rtl, whose row had been taken out before the run; with the row it is open
  (a run of rtl alone). It is open on routing, ir, slack, clocks, electrical, levels and goals, and
  passes the other 21 checks, drc, lvs, macros, gatesim and mutants among them.
- The top's timing on its extracted routes (r26, before any ECO): setup -174.2 ps over 344
  endpoints at SS, behind clock leaves whose routed wires came out long (159 ps on one leaf
  buffer), and hold -22.5 ps over 87 endpoints at FF into the pinned store's macros; 261 pins
  over the slew limit at SS. The worst slew is on a net that one channel repeater carried 345 um
  along the port strip to three slices' port gates. The flow now gives each signal load the
  channel nearest it. A probe of this flow to the end of global route (r27) read 44 slew misses
  (worst 451 ps) and setup -46.8 ps, against 101 misses and -88.0 ps for r26 at the same stage. It
  was not routed in detail. The rest are scan flops' QN outputs and small gates with
  30 to 35 loads, which the repair fixed on global routes but which the last incremental route
  lengthened.
- Port skew at the top (r26): the root log's head register is 129 ps after the mean at SS and the
  mesh stage-one valid flop 131 ps, against 55.6 and 50 ps; three clock pins of the mesh reset
  synchronizer reach 69 ps of slew at TT against 60 ps. The tree stage now moves registers off far
  leaves, gives a late port register a buffer of its own beside the driver of an earlier net, and
  delays early ones (r28). On the tree of r28 (placement estimate) the port registers lie from
  -29.9 to +47.0 ps of the mean on clk and -20.4 to +5.8 ps on mesh_clk at SS, but up to +63.9 ps
  at FF (config_register[3]), against +95.1 and +179.1 ps at SS on the tree of r26. The port strip
  flops behind `clock_repeater_0` stay about 40 ps late: the move that would bring them to the
  mean would cross slice 1 (r28, attempt 2). Not yet seen on routed wires.
- The top's static drop on VSS is 2.33% against 2% (r26), along the rail on the lower edge of the
  pinned store macros' halo, which had no M2-M5 vias under the macros; VDD passes. The rows now
  stop one row further from the macros (r28); the drop of that floorplan has not been analysed.
  The rtl check of the routed top of r26 found 12 registers and 8 macro inputs whose next state
  differed, all through two RTL registers that synthesis replaced by the constant they load. Commit
  e2fd387 takes them out of the RTL, and `signoff run ... --only rtl` on the finished top of r28
  passes all its items (17 of 37,883 compare points rest on random cycles); its pending row is
  removed.
- The top's mutant draw over the RTL of e2fd387 catches 25 of 30 (83.3%) against 85% (CI of
  6781d8d); one survivor is equivalent and four have no case or no port rule (listed in
  `doc/testbench.rst`). It stands in `signoff/pending`. A case added to `test=config` kills a
  hand-made mutant of the walk's request node on the send itself, not the drawn one.
- The ECO stage takes the wires off every net and routes the whole layout again (r23), and its
  new guides undid most of its repairs on the old top. A version that keeps the guides of unchanged
  nets did not end its incremental global route in 80 minutes (r26). The ECO is not the default.
- The slice's timing on its extracted routes (r24): setup -38.9 ps and hold -14.3 ps at FF, before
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
- CI took 39 minutes (2,333 s) on a clean clone of 680a1d5, against an aim of 20, mostly the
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
  scripts/scan_shift.py repeat their OpenROAD runner; the tree stage finds port nets by the port's
  name, and outputs whose net is named otherwise (STA-0361 warnings for some scan_out nets in the
  tree log of r28) are left out of its port registers, and it repeats its delay-buffer insertion in
  its sections (the duplicates tool pairs the two trim loops); the ECO stage's placement padding names
  cells by patterns that double the escapes of bracketed names, so such cells go without padding
  (STA-0349 warnings in its log).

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
The top's finish step reads the ECO's database, and the slice's reads its detailed route
(`ROUTED_STAGE_ite_top` and `ROUTED_STAGE_ite_slice` name the stage). The ECO locks every routed
cell and keeps the global router in its incremental mode through its edits, so that only the
changed nets get new guides; the detailed router then routes the whole layout from those guides
(r29).

`build/` may be a link to a folder outside the checkout. Every result is rebuilt from committed
files, and a stage reruns when the content of its inputs changes. The slice's detailed route takes
about 1.5 hours at 8 threads and up to 38 GB of memory, and the top's 1 h 12 min at 8 threads and
20.5 GB (r26), so on a 47 GB machine the two detailed routes run one after the other.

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
