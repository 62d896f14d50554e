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

The routed top (run r32: the second ECO pass, on the first pass of r29 on the detailed route of
r28, finished around the slice of r30): four slices along the south edge under the M8 and M9 straps, the top strip with the
hub above them, and the pinned store and root log at the east end of the north edge. The picture
is the finish step's own (scripts/stream_gds.py).

![ite_slice after routing](runs/images/ite_slice_route.png)

The routed slice (run r30, the frozen RTL after its first ECO pass). The placed slice and top of run r33 (setup repair at placement) and the trial top with the
wider channels (r22) are in runs/images as well.

## RTL freeze

The RTL is frozen at commit fd82004, and the routed slice (r16, r24) is of it. A later RTL change
needs a reason from a report, a review or a failing test, recorded in the run records. One has
been made: commit e2fd387 takes out of the top's RTL two registers that only ever load a constant
(`u_pinned_store.major_carry[0]` and bit 25 of the rebase walk's request node), on which the rtl
check of the routed top failed (record r26). Synthesis had replaced each by its constant, while
the RTL's copy starts from a random state in the comparison. The
tops of r28 and r29 are of the RTL after that commit. Two slice changes followed (record r35). A
PREAD or PUPD that names a node in the failed-node register is answered ERROR (commit 9925562),
since a level-1 node that failed verification in the walk buffer was fetched again, against DR21
(found while writing the mutant cases). The hash scheduler registers the eviction buffer index
once per byte lane (commit d786023), since that select set the routed slice's worst path (r30,
r34). A third slice change came from a failing bench case (record r40). The request queue holds
its replay for the cycle after each verification completion (commit 1e16cfe), since a younger
READ replayed one cycle ahead of the older READ whose leaf had just been verified took that way,
and six or more READs to one leaf set were never answered (DR36). The routed slice and top (r30,
r32) are of the RTL before all three. The slice's byte parity check, which limited its placed
timing in r16, is deep rather than wide and was left as it is (r35).

## Targets and results

Nothing is signed off. Layout figures come from the runs named in the last column (records and
the table in `runs/`). Bench figures come from `signoff run ... --only bench` on the RTL of this
commit. SRAM-path figures rest on typical-only fakeram views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| hit latency | exactly 5 cycles | 5 | bench, test=latency |
| hashed node rate | at most 8 cycles per node per slice | 17.86 with READ misses, parents cached and clean victims (missed); 15.96 in the WRITE-miss workload; 17.24 and 16.30 before the DR36 change | signoff bench on 1e16cfe (r40), test=workload |
| conflict answer | at most 5 cycles | 4 | bench, test=latency |
| mesh latency | exactly 2 cycles | 2 | bench, every run |
| bench runs | all pass | 12 of 12; the leaf-set thrash case answers three to eight READs to one leaf set of slice 2 in 85 to 173 cycles with one FETCH per leaf, where six to eight got no answer in 20,000 cycles before the DR36 change | `make bench` and signoff bench at both levels on 1e16cfe (r40) |
| coverage | 90% of lines and branches | passes at both levels | CI |
| mutants | 85% over all modules, 70% in control | slice 27 of 30 (90%), 17 of 20 in control (85%); top 26 of 30 (86.7%), 16 of 20 in control (80%); on d786023 both 26 of 30 and 17 of 20 (r35) | signoff runs on 1e16cfe (r40) |
| core clock, placed slice | WNS no worse than -0.056 ns at placement | -3.0 ps, TNS -4.8 ps, 3 endpoints, on the RTL of d786023, also when built from synthesis in an empty folder (r35, r39); -17.8 ps on the frozen RTL (r33); -100.4 ps before setup repair at placement (r24) | r33, r35, r39 |
| core clock, placed top | WNS no worse than -0.056 ns at placement | 0.0 ps on clk and on mesh_clk at density 0.60 on the rebuilt slice's tree-stage views (r39), and at 0.70 on the routed slice views of r30 (r33); r28's placement, read again, -139.9 ps | r33, r39 |
| core clock, rebuilt slice on routes | 1.111 ns | detailed route without violations and finish without the ECO pass (flow's own report): setup -36.2 ps (TNS -66.5 ps), hold -2.6 ps; no sign-off run | r39 |
| core clock, slice on global routes | 1.111 ns | setup -12.8 ps (TNS -212.4 ps), hold met at FF (+0.1 ps), rebuilt from synthesis with the input budgets by group (r39); with 20 ps on every north input, hold -10.0 ps (r36) | r39 |
| core clock, routed slice | 1.111 ns | sign-off after the first ECO pass: setup -39.8 ps (11 endpoints, TNS -135 ps), hold -13.2 ps at FF (303 endpoints) and -6.4 ps at TT (10); -38.9 ps (69 endpoints) and -14.3 ps at FF (255) before it (r24) | r24, r30 |
| core clock, routed top | 1.111 ns | sign-off after the second ECO pass: setup +1.2 ps at SS, hold +7.6 ps at FF, met in both modes at every corner (r32); -15.5 ps at SS (63 endpoints) after the first pass (r31); -74.7 ps and -26.1 ps at FF (88 endpoints) before the ECO (r28) | r28, r31, r32 |
| detailed route | no violations | slice 0 (58 min), and 0 after its ECO's whole route from kept guides (1 h 10 min, 41.8 GB); top 0 (1 h 15 min at 8 threads), 0 after the first ECO pass's whole route (1 h 14 min) and 0 after the second's (1 h 23 min, 22.7 GB) | r24, r30, r28, r29, r32 |
| whole sign-off runs | SIGNOFF PASS | slice SIGNOFF OPEN on size, ir, slack and goals, 24 checks passed; top SIGNOFF OPEN on electrical, levels and goals, 26 checks passed (slack, drc, lvs, ir, clocks, rtl, gatesim and mutants among them) | r30, r32 |
| flat timing, both levels | no miss | SS func setup -39.8 ps inside the slices (40 endpoints), -1.5 ps across the levels (3) and in the top (1); FF func hold -0.0 ps across the levels (1), none inside the slices or the top; FF shift hold -0.3 ps across the levels (6) | r32 with the slice of r30 (`make flat-timing`) |
| scan shift | every chain shifts | slice 8 of 8 (r30, 238 s); top 38 of 38 with the slices' netlists (r32, 1,076 s) | r30, r32 |
| clock tree across both levels | within 5% of the period of the mean | top's designed tree at its tree stage, on placement estimates: passes on clk (skew 93.7 ps at SS, 82.5 ps at FF, no pin outside) and mesh_clk, no clock pin over the slew limit, 3,136 hold buffers against 7,188 (r41, not routed); routed: slice passes (skew 64.9 ps at SS, 56.8 ps at FF); top of r32 fails on clk: 786 of 7,084 pins outside 55.5 ps of the mean at SS (skew 194.4 ps), 865 at FF (up to +99.6 ps, the rebase walk and pinned store registers); mesh_clk passes | r41, r30, r32 |
| size | at most 184,000 cells in the slice and 94,000 in the top (twice the planned sizes measured at trial synthesis); first estimate about 28,000 a slice and 17,000 in the top, 129,000 placed instances in all | slice 91,690 cells at sign-off (r30), 100,055 instances placed on the RTL of d786023 (r35); top 60,870 placed (r33). The first estimate left out the stored state, about 16,000 flops a slice (eviction buffers, walk buffer, node and write-back registers, PVT, request queue) | r30, r33, r35 |
| SLVT share | at most 35% per level | slice 18.8%, top 2.5% of routed instances | r30, r32 |
| slice utilization | 53% on the routed slice | 52.4% (16,198 um2 of cells and taps, 5,969 um2 of macros) | r30 |
| static drop | 0.5% in the slice, 2% at the top, 2.5% for both together | slice 0.56% on each rail at sign-off (missed, r30), 0.46% estimated by `scripts/grid_drop.tcl` with the denser M5 straps over the tag macros on the rebuilt slice's global routes (r39; the estimate read 0.60% on r30); top passes on both rails; both together 1.91% on VDD and 1.63% on VSS (r29; on r30 with r32 the own check reads no slice drop from the open item and fails) | r30, r39, r32, r29 |
| channels between slices | at most 12 um | 11.988 um on the routed top | r32 |
| outline | about twice as wide as tall, at most 270,000 um2 | 711.072 x 379.35 um (1.87 : 1), 269,745 um2, on the routed top | r32 |
| slice outline | at most 44,300 um2 (53% utilization) | 167.292 x 264.24 um, 44,205 um2 | r16 |
| 256x128 macro | in no netlist | absent (check_layout.py) | r13 |

## Status

Nothing is signed off. The last whole sign-off runs of both levels (slice r30, top r32, both
SIGNOFF OPEN) are of held databases that no committed state rebuilds (DR26). Record r42 started
a clean `make signoff` of commit ce167e0 in an empty build folder at 21:50. The session ended
before it finished, and the stages that it reached are in `runs/r42_clean_run.rst` with their
wall times and peak memory. Neither level has been signed off on this commit.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table, the reference
model and the Murphi models (`make model`), the whole RTL at full size with its recorded changes
after freeze (r35, r40), the bench (all twelve runs pass, the DR21 and leaf-set thrash cases
included) with line and branch coverage and mutants in CI, the constraints by mode, the flow from
synthesis to GDS at both levels with an ECO stage, both levels routed to GDS on the designed
floorplan (r30, r32), the pin files read by the floorplan stage and the floorplan check, the
hand-off target (`make handoff`, `doc/integration.rst`), and the own checks, each seen to fail on
its bad input (`make signoff-cases`, `make own-sim-checks-bad`).

Changed this round, with the run that shows each:

- Slice RTL (r42, DR37): the eviction unit's writeback pick and the channel port's continuation
  index are registered once per byte lane, since their buffer tree set the rebuilt slice's worst
  routed path (-36.2 ps, r39). The clean build of r42 met setup (+5.3 ps) and hold (+4.9 ps) on
  its global routes.
- Constraints (r42, DR38): the flow mode times the scan inputs (top) and the scan enable (both
  levels) at nine cycles, as the shift mode's 10 ns clock does, and holds them at the same edge.
  The top's worst setup on the designed tree's global routes went from -73.3 ps (scan inputs of
  slice 0) to -35.7 ps, and the slice's scan enable had read -266 ps before repair. The SDC stops
  when a scan input reaches anything but a scan input, and did so on a probe.
- Slice constraints (r43): the north outputs take minimum output delays by group (-15 ps on
  `pad_req_*` and `ord_evict_*`, -10 ps on `xo_rsp_*`, 0 elsewhere) from flat timing of the
  routed levels at FF, which now reports them on every run (`FLAT_OUTPUT` lines).
- Flow (r42, DR39): gates that drive a constant give way to tie cells in the global-route stage,
  ahead of its repair, and no longer only in the ECO pass. An ECO pass with nothing to repair
  writes the routed database out unchanged. Detailed routes and ECO passes run at 10 threads.
- Bench (r42): the evict run has a case in which slice 2 evicts a dirty leaf into its second leaf
  buffer. It fails on a hand-made copy of the top's mutant 106 and passes on the RTL (the mutant
  draw was not run again).
- Slice RTL: the eviction buffer index is registered once per byte lane (2,297 loads on
  `rd_idx[0]` before, 89 to 305 a copy after, r35); every crossbar request naming the failed node
  is answered ERROR (DR21, r35); the request queue holds its replay for the cycle after each
  verification, which ends a livelock of six or more READs to one leaf set (DR36, r40).
- Slice constraints: the north inputs take minimum input delays by group (30, 50 and 20 ps) from
  the earliest arrivals that flat timing of the routed levels gives at FF (r36); `make
  flat-timing` reports those arrivals on every run. Hold is met on the rebuilt slice's global
  routes (r39).
- Slice grid: the tag macros' own M5 straps stand 0.72 um apart (DR31), 0.46% estimated.
- Top clock tree: designed for the strip (r41, `doc/constraints.rst`), passing the clock tree
  check at SS and FF at the tree stage on placement estimates, with 3,136 hold buffers against
  7,188 and the stage in 26 minutes against 2 h 37 min.
- Top placement: density 0.60, which takes the wire after global placement from 1.55 m to 0.95 m
  (r37).
- Flow (r38): the top is placed, treed and routed on the slice's tree-stage views, whose abstract
  equals the routed one; `make signoff` builds the top while the slice routes; detailed routes
  and ECO passes take one lock; each step's wall time and peak memory go to
  `build/stage_times.txt`; each level's finish reads its first ECO pass.
- Bench: `node_hash_cycles` is the hash pipeline's rate (17.86, missed), the write-miss workload
  prints `workload_cycles_per_node` (15.96); queue depths for the top's mutant 13 (DR32 to DR34).

Open, in order of weight:

- No clean `make signoff` has finished (DR26, DR27). The one of r42 (commit ce167e0) reached the
  slice's ECO pass and the top's global route within the session. Its stage times exceed the six
  hours: the slice's detailed route took 1 h 40 min at 10 threads and 37.8 GB beside the top's
  tree stage (62 min at 8 threads with the machine to itself in r39), and the top's tree stage
  52 min (26 in r41). The cores were oversubscribed by the two levels, two probes and a flat
  timing run. The slice's route still needs nearly the whole machine, so the two levels' routes
  and ECO passes take turns, and the slice's routed setup came out 47 ps worse than on its global
  routes (-42.0 ps against +5.3 ps), so its ECO pass, another whole route, was needed.
- The top's global route on the r33 placement overflowed (DR35, r37) where the tree stage's hold
  buffers for the pinned store's late macro clocks crowd a strap column. The designed tree
  (r41) clocks those macros with their registers and cuts the hold buffers to 3,136, and the top
  now places at 0.60. On the r33 placement with the designed tree the global route ends with no
  overflow (r41). With the scan inputs timed as the shift mode times them, its worst setup is
  -35.7 ps, in the pinned store, where an AO32x1 on six loads still reads 482 ps of slew after
  the repair (r42).
- The fix of DR36 is the trial fix. Two other forms of it made test=config fail ("pinned rebase
  case could not write back level-2 node"), which was not read, so the pinned walk case may
  depend on replay timing (r40). Gate simulation, the rtl comparison and equivalence were not
  run on the new RTL.
- The top's slew (r32): 14 pins over 320 ps at SS, 18 at TT and 23 at FF. Of these, 6 / 10 / 15
  are leaf buffer inputs under two fifth-level tree buffers that are already BUFx24, where the
  wire to their 19 and 26 loads sets the slew, and 8 are the inputs of one signal net in the
  refresh's hash unit (u_refresh/u_hash/net39996, a BUFx16f on 30 loads, 356 ps at SS), which the
  second pass's whole route laid a new way after its repair had read the net under its margin.
  An ECO split of the tree nets leaves the two halves apart at FF: read without wires, 135 ps
  after the route (r30); read on estimates of the new wires, a BUFx4 chain that restores the slow
  corner leaves the fast one 13 to 35 ps early, and setup and hold read -65.7 and -68.0 ps before
  any repair (r32). The split is therefore off, and the tree nets are for the tree stage.
- The own clock tree check fails on the routed top of r32 (786 of 7,084 clk pins outside 55.5 ps
  at SS, skew 194.4 ps; slice 3's clock pin 75.2 ps late). The designed tree of r41 passes it at
  the tree stage on placement estimates; routes have not confirmed it, the rebase walk's registers
  sit 51.4 ps after the mean against the 55.5 ps window, and `make cts-clock-tree-top` still fails
  its slew part on the slice clock pins, to which the slice's view gives no slew limit.
- The slice's timing after its first ECO pass (r30): setup -39.8 ps at SS over 11 endpoints
  (TNS -135 ps, against -754 ps before), through a BUFx16f on 66 loads that the pass's
  repair_design added on placement estimates; hold -13.2 ps at FF over 303 endpoints on the
  top-side inputs into u_top_port, where the repair stopped (RSZ-0064) with setup down to 2.2 ps
  on its estimates. These hold misses do not fit the port window (r32): the input delay counts
  from the mean register's clock, and that clock and the capture clock each take 5% of their
  latency the wrong way with no credit for the tree they share, about 21 ps at FF and 33 ps at SS
  of the 222 ps that the budget leaves to the slice. On u_top_port/xin_src[2] a hold buffer would
  add about 13 ps at FF and 30 ps at SS against 29.2 ps of setup; a probe found no leaf buffer
  within 25 um that clocks the worst registers early enough, and its repair added no hold buffer.
  The budget is now split by port group (r36), and the rebuilt slice meets hold on its global
  routes (r39); routes and sign-off have not confirmed it. Flat
  timing of both levels (r32 with the slice of r30) reads the slice's setup at -39.8 ps (40
  endpoints) and no hold miss inside the slices at FF, with -0.0 ps across the levels (1
  endpoint). A second ECO pass on the slice (r34, not taken) gained only 3.8 ps (-36.0 ps at the
  finish): its repair read the nets whose drivers it resized on placement estimates, at least 51 ps
  short of their routes, so the pass is no fix for this path. The RTL of d786023 gives each byte
  lane of that read its own copy of the select; placed with it, the slice reads -3.0 ps and the
  path +79.1 ps on estimates (r35), and it has not been routed.
- The ECO routes the whole layout again from the kept guides (70 minutes for the slice, 74 and
  109 for the top's passes). Routing only the nets that it changed, with the other wires kept,
  stopped in the router's third iteration on a pin without an access point (DRT-1231, r29), as
  in r21. Its repair estimates the changed nets on placement parasitics
  (`est::set_parasitics_src placement`, an internal command of the tool): with no source named it
  used wire load models, and with the detailed routes as the source it stopped (RSZ-0074). Its
  own clock edits are read without parasitics on the new nets (r30): to estimate one net the
  estimator must first have estimated the whole block (signal 11 otherwise, r30), and once it has,
  it counts every net that the edits touch as stale and repair_design stops (EST-0104, r32). A
  whole route from the kept guides can also lay an untouched net anew: u_refresh/u_hash/net39996
  went over the slew limit in the second pass (r32).
- The slice's static drop is 0.56% on each rail against 0.5% at sign-off (r30), at the tag
  macros; with their denser M5 straps the estimate reads 0.46% (r39), not yet a sign-off figure.
- The hash rate is 17.86 cycles per node in the worst slice, not 8, measured with READ misses
  under cached parents and clean victims, 16 READs outstanding per channel and FILLs at once
  (17.24 before the DR36 change, which holds the queue's replay for a cycle after each
  verification completion). On the RTL of 844f91d the
  links were about half busy (channel 0 carried 61 FILLs and 58 READs in the 1,000-cycle window),
  and each channel had no FETCH outstanding in about half of the window's cycles. Our reading is that the lookup pipeline
  holds in every cycle that a FILL beat or the hash takes a data macro, so the miss lookup, the
  PREAD served and the verification completion of one node cannot overlap another node's FILL.
  The WRITE-miss workload reaches 15.96 (`workload_cycles_per_node`, 16.30 before that change).
  There, on the RTL before it, with every grant
  forced (a measurement only), the figure did not move, and with level 1 allowed all four ways
  it fell to 12.3.
- Surviving mutants with an argument of equivalence or of no port rule (listed in
  `doc/testbench.rst`). The top's survivor 13 (slice 3's answer FIFO merging entries on a pop)
  sits on one of entries 3 to 7: a copy merging at entry 0, 1 or 2 fails the runs, one merging
  at entries 3 to 7 passes them, and slice 3's queue never holds more than 4 (`make bench-depths`).
  Two answers in back-to-back cycles reach entry 0 only, so the new case does not catch it, and
  the mutant check (on a copy with the DR21 change) still lists it. The draws on 1e16cfe left three
  more in control. The top's 106 (slice 2's PUPD request for its second leaf buffer) is caught
  on a hand-made copy by the new second-leaf-buffer case. The slice's 107 (the replay's age
  counter wraps) and the top's 102 (an extra tag read beside a FILL) change the order of events
  but nothing that the specification fixes at the ports (`doc/testbench.rst`).
- CI took 43 minutes (2,565 s, exit 0) on a clean clone of 057cddc with an empty HOME, against an
  aim of 20, mostly the top's mutants (1,583 s). The commits after 057cddc change only the README,
  the records and the review table.
- Weaknesses seen: make has no lock against two runs in one build folder (only detailed routes and ECO passes wait for one another), and a change to a
  script or setting that both levels read reruns the slice unless HOLD_SLICE is given; detailed
  routes of the slice take up to 41.8 GB, so an ECO's route of the slice cannot share the machine
  with another route (ended by the out-of-memory handler in r21 and r39); the top's hold repair on
  global routes takes over an hour on one thread; a whole sign-off run of the top takes over an
  hour, most of it drc; routability-driven placement is off; the finish step's own drop analysis
  takes the M9 pins as its sources and ignores its bump settings, so its figures are optimistic
  (r22); the slice of r24 was placed by a flow whose cells over a macro could also move sideways
  (22 cells), so a rebuild from the present flow may differ there; scripts/flat_timing.py and
  scripts/scan_shift.py repeat their OpenROAD runner; the tree stage finds port nets by the port's
  name, and outputs whose net is named otherwise (STA-0361 warnings for some scan_out nets in the
  tree log of r28) are left out of its port registers; the kept hierarchy lets constants cross
  module boundaries as gates, which the global-route stage now replaces by tie cells; the hold
  repair's summary line in the ECO read 109 buffers where the database gained 580.

Every open sign-off item stands in `signoff/pending` with its figure and cause.

## Tools

The project needs the machine's `signoff` command, which is the sign-off: only its `SIGNOFF PASS`
counts as signed off. It also needs Yosys with read_slang, OpenROAD with OpenSTA, Verilator,
Icarus Verilog, KLayout's Python module and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, GNU time (Debian package `time`, for each step's wall time and peak memory) and
`flock` (util-linux, which keeps two detailed routes apart). `make model` needs Rumur (Debian
package `rumur`).

## Use

    make ci                 # the test command: lock, design, bench, coverage and mutant checks, slice placement, early sign-off, floorplan check
    make place              # both levels through placement
    make final-slice        # the slice to GDS
    make views-slice-final  # the routed slice's abstract and timing models, one corner a session
    make global-route-top   # the top through global route and the repairs on it
    make eco-top            # the top's ECO on its detailed route (eco-slice for the slice)
    make final-top          # the top to GDS around the routed slice
    make views-top-final    # the routed top's abstract and timing models
    make handoff HANDOFF_RUN_ite_slice=r30 HANDOFF_RUN_ite_top=r32
                            # hand-off views of both final databases into build/handoff, and runs/handoff_manifest.txt
    make signoff            # both levels to GDS (the top while the slice routes), both whole sign-off runs, the own checks (outside CI)
    make model              # the Murphi models (outside CI)
    make bench              # the twelve bench runs
    make bench-depths       # the same runs with the crossbar's queue depths (outside the bench)

The top is placed, treed and routed on the views of the slice after its clock tree by default
(`SLICE_VIEW_STAGE=cts`), so that it is built while the slice routes; its ECO, finish, views and
sign-off read the routed slice's views. `SLICE_VIEW_STAGE=final` or `place` builds its early stages
on those instead. Detailed routes and ECO passes of both levels wait for one another on a lock. `HOLD_SLICE=1` takes the slice's tree
and final databases as they stand, and `HOLD_SLICE=tree` only its tree, so that a change to a
script that both levels read does not rebuild the slice; `HOLD_SLICE=route` holds its detailed
route as well, and `HOLD_SLICE=eco` its first ECO pass too. `HOLD_TOP=route` takes the top's detailed
route as it stands, so that its ECO and finish can read other slice views than it was routed on,
and `HOLD_TOP=eco` its first ECO pass as well. Each ECO pass reads a routed database and writes
another: `6_2_eco` from the detailed route, and `6_3_eco` from `6_2_eco`. The slice's finish reads
its first pass and so does the top's (`ROUTED_STAGE_ite_slice` and `ROUTED_STAGE_ite_top` name
the stage); a pass splits clock nets only where a level sets `split_clock_nets`, and neither does
(r30, r32). A pass locks every routed cell and keeps the global
router in its incremental mode through its edits, so that only the changed nets get new guides;
the detailed router then routes the whole layout from those guides (r29, r30).

`build/` may be a link to a folder outside the checkout. Every result is rebuilt from committed
files, and a stage reruns when the content of its inputs changes. The slice's detailed route takes
about 1.2 hours at 8 threads and up to 42 GB of memory (r30), and the top's 1 h 12 min to 1 h 23 min
at 8 threads and 20.5 to 22.7 GB (r26, r32), so on a 47 GB machine the two detailed routes run one
after the other.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| sim/ | simulation models of the SRAMs and the clock gate cell |
| tb/ | the top-level testbench and the four-state reset check |
| model/ | the Python reference model and the Murphi models |
| constraints/ | SDC of both levels, by mode |
| pins/ | pin order of each level, read by the floorplan stage and the floorplan check |
| flow/, scripts/ | the Tcl stages, the OpenDB scripts and the own checks |
| signoff/ | sign-off configurations, the locked limits, the pending list |
| doc/ | specification, interface, constraints, testbench, review table, rebanking note, integration notes |
| runs/ | the table of runs, their records and pictures |
| tests/ | unit test of the hash, generated vectors and the own checks' bad inputs |
