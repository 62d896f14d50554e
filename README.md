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

Six more changes followed for defects found at the ports (DR46 to DR50 in
`doc/design_review.rst`), each but the last with a bench case that failed before it: kept fills and crossbar turns in the tag pipe (commit bd5d88e), an
eviction buffer tried again after one ERROR and dropped on a parity error (87ac2ce), a walk-buffer
child tried twice and a failed leaf sent through the walk buffer (38f6788), fetch ids held until
their FILL ends with FILL beats taken only after the FETCH has transferred (4195b80), pad responses
for ids not pending dropped in the top (909b370), and the child id on the immediate RETRY of a
REBASE (020a0fc), which changes nothing at the ports. The sign-off rtl check of the slices of r44 and r45 gave a seventh (0e7f589,
DR51). A further bench case gave an eighth: the home of a parent that refuses a PUPD after failing
verification keeps it in its failed-node register (fbe275f, DR47). The four-state reset check,
which had not compiled under Icarus since d786023, gave a ninth that changes no function
(d293a98). Two more cases gave a tenth (DR53): a slice answers a PUPD RETRY when the parent's load
meets a parity fault, and a buffer whose PUPD is refused twice is written back with word 7 zero
rather than dropped. A further case gave an eleventh (DR52): a walk no longer waits on its
parent's eviction buffer when the parent's own update would overflow during the walk (commit
3eb09a5). The slice and top of r46 are of commit 0e7f589, before the last four.

## Targets and results

Nothing is signed off. Layout figures come from the runs named in the last column (records and
the table in `runs/`). Bench figures come from `signoff run ... --only bench` on the RTL of this
commit. SRAM-path figures rest on typical-only fakeram views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| hit latency | exactly 5 cycles | 5 | bench, test=latency |
| hashed node rate | at most 8 cycles per node per slice | 17.86 with READ misses, parents cached and clean victims (missed); 14.78 in the WRITE-miss workload (15.96 before DR46) | `make bench` on 64a4a62, test=workload |
| conflict answer | at most 5 cycles | 4 | bench, test=latency |
| mesh latency | exactly 2 cycles | 2 | bench, every run |
| bench runs | all pass | 12 of 12, with the ten directed cases of DR46 to DR49, each of which failed on the RTL before its mend, and five cases for survivors of the mutant check; the bench check passes 15 of 15 items in the slice and 16 of 16 in the top | `make bench` on 64a4a62; CI run on a clean clone of a95997c |
| coverage | 90% of lines and branches | passes at both levels | CI |
| mutants | 85% over all modules, 70% in control | slice 28 of 30 (93.3%), 17 of 20 in control (85%); top 28 of 30 (93.3%), 17 of 20 in control (85%), with the cases for top 8 and 20 (top 26 of 30 on a508f65) | CI run of `.ci/run` on a clean clone of a95997c with an empty HOME (40 min, exit 0) |
| core clock, placed slice | WNS no worse than -0.056 ns at placement | -3.0 ps, TNS -4.8 ps, 3 endpoints, on the RTL of d786023, also when built from synthesis in an empty folder (r35, r39); -17.8 ps on the frozen RTL (r33); -100.4 ps before setup repair at placement (r24) | r33, r35, r39 |
| core clock, placed top | WNS no worse than -0.056 ns at placement | 0.0 ps on clk and on mesh_clk at density 0.60 on the rebuilt slice's tree-stage views (r39), and at 0.70 on the routed slice views of r30 (r33); r28's placement, read again, -139.9 ps | r33, r39 |
| core clock, rebuilt slice on routes | 1.111 ns | detailed route without violations and finish without the ECO pass (flow's own report): setup -36.2 ps (TNS -66.5 ps), hold -2.6 ps; no sign-off run | r39 |
| core clock, slice on global routes | 1.111 ns | setup -12.8 ps (TNS -212.4 ps), hold met at FF (+0.1 ps), rebuilt from synthesis with the input budgets by group (r39); with 20 ps on every north input, hold -10.0 ps (r36) | r39 |
| core clock, routed slice | 1.111 ns | sign-off after the ECO pass: setup +18.1 ps at SS, hold +4.4 ps at FF, met in both modes at every corner, on the RTL before DR46 to DR51 (r45); -39.8 ps and -13.2 ps after the first ECO pass of r30 | r45, r30 |
| core clock, routed top | 1.111 ns | sign-off after the second ECO pass: setup +1.2 ps at SS, hold +7.6 ps at FF, met in both modes at every corner (r32); -15.5 ps at SS (63 endpoints) after the first pass (r31); -74.7 ps and -26.1 ps at FF (88 endpoints) before the ECO (r28) | r28, r31, r32 |
| detailed route | no violations | slice 0 (58 min), and 0 after its ECO's whole route from kept guides (1 h 10 min, 41.8 GB); top 0 (1 h 15 min at 8 threads), 0 after the first ECO pass's whole route (1 h 14 min) and 0 after the second's (1 h 23 min, 22.7 GB) | r24, r30, r28, r29, r32 |
| whole sign-off runs | SIGNOFF PASS | slice SIGNOFF FAIL on rtl (84 channel-port registers, DR51) and on the pending rows of ir and slack, which nothing failed under, open on goals, 23 checks passed (r45, RTL before DR46 to DR51); top SIGNOFF OPEN on electrical, levels and goals, 26 checks passed (r32) | r45, r32 |
| flat timing, both levels | no miss | SS func setup -39.8 ps inside the slices (40 endpoints), -1.5 ps across the levels (3) and in the top (1); FF func hold -0.0 ps across the levels (1), none inside the slices or the top; FF shift hold -0.3 ps across the levels (6) | r32 with the slice of r30 (`make flat-timing`) |
| scan shift | every chain shifts | slice 8 of 8 (r30, 238 s); top 38 of 38 with the slices' netlists (r32, 1,076 s) | r30, r32 |
| clock tree across both levels | within 5% of the period of the mean | top's designed tree at its tree stage, on placement estimates: passes on clk (skew 93.7 ps at SS, 82.5 ps at FF, no pin outside) and mesh_clk, no clock pin over the slew limit, 3,136 hold buffers against 7,188 (r41, not routed); routed: slice passes (skew 64.9 ps at SS, 56.8 ps at FF); top of r32 fails on clk: 786 of 7,084 pins outside 55.5 ps of the mean at SS (skew 194.4 ps), 865 at FF (up to +99.6 ps, the rebase walk and pinned store registers); mesh_clk passes | r41, r30, r32 |
| size | at most 184,000 cells in the slice and 94,000 in the top (twice the planned sizes measured at trial synthesis); first estimate about 28,000 a slice and 17,000 in the top, 129,000 placed instances in all | slice 91,690 cells at sign-off (r30), 100,055 instances placed on the RTL of d786023 (r35); top 60,870 placed (r33). The first estimate left out the stored state, about 16,000 flops a slice (eviction buffers, walk buffer, node and write-back registers, PVT, request queue) | r30, r33, r35 |
| SLVT share | at most 35% per level | slice 18.8%, top 2.5% of routed instances | r30, r32 |
| slice utilization | 53% on the routed slice | 52.4% (16,198 um2 of cells and taps, 5,969 um2 of macros) | r30 |
| static drop | 0.5% in the slice, 2% at the top, 2.5% for both together | slice 0.424% on VDD and 0.426% on VSS at sign-off (r45, RTL before DR46 to DR51); 0.56% at sign-off of r30 before the denser M5 straps over the tag macros; top passes on both rails; both together 1.91% on VDD and 1.63% on VSS (r29) | r45, r30, r32, r29 |
| channels between slices | at most 12 um | 11.988 um on the routed top | r32 |
| outline | about twice as wide as tall, at most 270,000 um2 | 711.072 x 379.35 um (1.87 : 1), 269,745 um2, on the routed top | r32 |
| slice outline | at most 44,300 um2 (53% utilization) | 167.292 x 264.24 um, 44,205 um2 | r16 |
| 256x128 macro | in no netlist | absent (check_layout.py) | r13 |

## Status

Run r48, a clean `make signoff` of a95997c (the present RTL and flow), routed the slice with no
violations (3,289 s, 40.8 GB), met timing after the ECO pass by threshold-voltage swaps alone
(setup +14.5 ps at SS, hold +9.1 ps at FF at sign-off) and gave SIGNOFF FAIL only on the rtl
check: 84 channel-port registers differ from the RTL as in r44 and r45, so the DR51 mend did not
remove that cause (pending row ite_slice:rtl). Drop 0.459%, DRC 0, LVS, corners, slack and
electrical passed; goals open. The top of r48 was routed (0 violations) and its ECO pass
rerouted it (hold -32.1 ps after the pass's repair); the run was stopped in the top's finish
step, so the top has no sign-off of the present RTL (`runs/r48_clean_run.rst`).

Nothing is signed off. Seven defects found at the ports after the RTL freeze are mended in the
RTL (DR46 to DR50), all but one with a bench case that failed before its mend, and the rtl check's
failure on the routed slices of r44 and r45 is mended (DR51). The slice of the RTL before these
mends was built clean through sign-off on the present flow (r45): its timing and drop now
pass, and it failed only on that rtl check and on two pending rows with nothing left to excuse.
Run r46, a clean `make signoff` of commit 0e7f589 (all the mends but fbe275f and d293a98), reached
the slice's detailed route and the end of the top's global route (-6.2 ps setup, -5.5 ps hold, no
overflow; `runs/r46_clean_run.rst`). The slice's
route was ended by the out-of-memory handler while the top's mutant check ran beside it, and was
not run again, so that the mutant check and CI could finish within the session. On its global
routes the mended slice read setup -1.6 ps and hold -17.7 ps at FF, on scan shifts between
eviction buffers whose gated clocks stand 66 ps apart.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table, the reference
model and the Murphi models (`make model`), the whole RTL at full size with its recorded changes
after freeze, the bench (all twelve runs pass, with the directed cases of DR46 to DR49) with line
and branch coverage and mutants in CI, the constraints by mode, the flow from synthesis to GDS at
both levels with an ECO stage that keeps the routes when threshold-voltage swaps meet timing, the
pin files read by the floorplan stage and the floorplan check, the hand-off target (`make
handoff`, `doc/integration.rst`), and the own checks, each seen to fail on its bad input (`make
signoff-cases`, `make own-sim-checks-bad`).

Changed this round, with the run or case that shows each:

- Slice RTL (DR46): a fill keeps its way from the victim choice until its first hit, and each
  upper level gives one turn to a crossbar request refused for want of a way. 16 READs whose
  level-1 parents share one set, under fixed latencies, are answered in 1,874 cycles with one
  FETCH per parent, where none was answered in 30,000 cycles (``evict``, crowded parent set).
  `workload_cycles_per_node` went from 15.96 to 14.78.
- Slice RTL (DR47, DR48): an eviction buffer is sent again after its first ERROR answer and is
  not written back from a copy with a parity error; a leaf that fails in the walk buffer is
  fetched once more, and a leaf that failed as a miss goes through the walk buffer (``alarm``,
  four sections).
- Slice RTL (DR53): a PUPD whose parent's load meets a parity fault is answered RETRY, and a
  buffer refused twice is written back with word 7 zero, so a dirty node that loses its parent
  update is answered ERROR afterwards and never OK with older counters (``alarm``, two sections).
- Slice RTL (DR52): a PUPD for an open slot of a walk parent that is not cached is answered
  {new major, 0} from the rebase unit, the walk buffer sends its PUPD without an ordering query, and
  a REBASE of a child whose eviction buffer has not sent its PUPD is answered OK. The walk parent
  pushed out while its own update would overflow its parent in the same slice no longer stops the
  walk (``overflow``, two buffered walk parent cases, which failed before it).
- Slice and top RTL (DR49, DR50): fetch ids are held until their FILL ends, FILL beats and pad
  responses for ids not pending on their link are dropped (``config``, two sections), and the
  immediate RETRY of a REBASE carries the child id.
- Slice RTL (DR51): the writeback line reads zero when the pick register names no buffer, as the
  sign-off rtl check reads the RTL.
- ECO pass (DR43, r45): its own threshold-voltage swaps keep every wire, swapped cells stay
  locked, and input ports that drive logic take a buffer. On the routed slice of r45 the swaps took
  setup from -15.9 ps to +16.9 ps and hold from +0.9 ps to +7.0 ps with the routes kept.
- Global route (DR44, DR45): constant gates give way to tie cells before the route, and the
  repairs aim at 250 ps of slew; the routed slice of r45 had no slew miss.
- Documents: the interface and the plan say what the block does after the mends, and eleven
  sentences of them were corrected or added (INIT order, the INIT queue's ready rule, ERROR on a
  WRITE with a parity error, the root-update log, COUNTER beats, the pad link's handshake, the
  mesh release, hash parity, pending ids, fetch ids, crossbar fields).

Open, in order of weight:

- Neither level of the present RTL has been routed or signed off. The slice of r45 is of the RTL
  before the mends; the slice of r46 (the mends but the last two) stopped after its global route
  with hold -17.7 ps at FF on scan shifts between eviction buffers, which its ECO pass has not
  been tried on.
- A whole run takes the machine to itself: the slice's detailed route peaks near 40 GB and the
  top's mutant check took 17.7 GB in one proof, so the two cannot run side by side (r46).
- DR53: a level-2 node whose PUPD meets two pinned-store parity faults in a row is refused like
  the child of a failed parent, so its subtree is answered ERROR from then on, although the
  pinned parent is good.
- DR50: the crossbar's own RETRY for lost arbitration still carries 0 for a REBASE. No walk reads
  `ctr` of a RETRY, and the plan says so.
- DR49: the walk buffer's fetch id has no case of its own at the ports.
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
- CI took 40 minutes (exit 0) on a clean clone of a95997c with an empty HOME, against an aim of 20,
  mostly the top's mutants (1,602 s), while the clean run r48 placed both levels beside it.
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
- Mutants (CI on a95997c): the top catches 28 of 30 and the slice 28 of 30. The top's survivors
  are 13 (entry 4 of slice 3's answer queue holds on a pop, so it takes the OR of itself and entry
  5, which sits on entries the runs never fill, `make bench-depths`) and 16 (a bit of the top walk's
  REBASE index stuck at 1, equivalent at the ports by our reading). The slice's survivors are 23
  (the decide stage's walk look-ahead ignores the stage-4 action, which changes only when a miss is
  served) and 31 (a bit of the stage-3 kind in one compare, equivalent at the ports by our reading).
  Neither equivalence has been proved formally. The cases for top 8 and 20 kill them on this draw;
  the walks-in-a-row case catches 20 in 4 of 5 seeds, because it rests on a late answer meeting the
  next walk. The fill hash rate and updates and reads cases use bounds tuned between the present
  RTL and their mutants, so a change of latency can trip them (`doc/testbench.rst`).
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
