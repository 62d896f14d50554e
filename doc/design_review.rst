Design review
=============

Each row is a fault shown on a concrete case against the specification (:doc:`plan`), with the fix
now in it and the run that covers it. Bench runs are named by their ``+test=`` argument, and a
directed case by its ``section`` name in the run's log (:doc:`testbench`). A case marked *planned*
does not exist yet. Where a case failed on the RTL when it was added, the row says so; no row claims
that a bench run has passed unless it quotes the run's last lines and the commit it ran on. Model
runs and the event sequences of their counterexamples are in :doc:`model_results`.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR1
     - Random reads on all four channels fill every slice's PVT with leaves. Their level-1 parents
       miss in their homes and find no free entry, so nothing completes.
     - serious
     - Last three entries reserved (two for levels 1 and 2, one for level 2). Level 3 is pinned, so
       the chain ends. A crossbar request that finds no entry is answered RETRY and never blocks
       the crossbar input.
     - message model; ``random`` (more leaf misses than PVT entries, few sets); ``evict``, fill
       pressure
   * - DR2
     - Slice 0 misses X (parent P, dirty victim E1 under Q) and Y (parent Q, dirty victim E2 under
       P). Each eviction is held by the other's verification and each fill needs the held victim's
       way. The same cycle forms across two slices.
     - serious
     - The dirty victim moves into an eviction buffer so its way frees at once, and only the parent
       update is held. A miss with a dirty victim waits for the buffer before it takes a PVT entry.
     - message model; ``evict`` (crossed victims)
   * - DR3
     - P is hashed for writeback while its child's update for P is granted, so the increment is
       lost, or P is fetched again before its writeback and fails on correct memory.
     - serious
     - Buffers are compared with every lookup, PREAD, PUPD, REBASE and ordering query. A request
       naming a buffered node waits until its writeback has been sent.
     - message model; pipeline model; ``evict`` (parent and child together, requests to a buffered
       node)
   * - DR4
     - The shipped 256x64 and 256x32 models OR each write into the array (minor 1 then 2 reads
       back 3, a refilled way keeps the OR of two nodes). Every fakeram Liberty is typical only.
     - serious
     - Own models for all four macros. 10% derate on all 51 macros, SRAM-path figures marked as
       estimates.
     - ``evict``, refilled rows (at the ports only); wrapper model test writing one row twice
       (planned); sign-off timing
   * - DR5
     - Back-to-back writes to two lines of one leaf lose an increment: the second reads word 1
       before the first's update is written.
     - serious
     - Write-back register with row compare and forwarding into the increment (extended by DR19).
     - pipeline model; ``random`` (back-to-back writes to one line and to one page)
   * - DR6
     - A rebase walk races child evictions and verifications. A child written back during the walk
       is later read from memory and overwritten with its old image (counter reuse), or verified
       under the wrong counter (false alarm).
     - serious
     - A child writeback during the walk marks its slot done. Each walk step goes through the
       child's home, is compared with its PVT and buffers, and waits for its verification. PREAD
       answers the old counter for a slot not done.
     - message model (1-bit minors); ``overflow`` (level-1 rebase with traffic in flight)
   * - DR7
     - A leaf minor overflow loses the counters that the controller needs to re-encrypt the page.
     - serious
     - The OVERFLOW response carries the old words 0 to 6 in beats 1 to 7.
     - ``overflow`` (one line written 70 times)
   * - DR8
     - State survives a core reset: valid tags, a pinned store that no longer matches the root,
       late fills and pads reaching reused ids, and macro enables following the shifting flops in
       scan.
     - serious
     - Tag valid bits and the pinned store cleared before any ready rises. Tree initialized by
       INIT. Link partners share the core reset and unknown ids are dropped. Wrappers hold
       ``ce_in`` and ``we_in`` low in shift.
     - ``reset`` (seeds 3 and 5); scan shift simulation (planned, not visible at the ports)
   * - DR9
     - A new key arrives while a node is half hashed, the top cannot stall channel 0, and a batch
       size lowered below the log count never starts a refresh.
     - moderate
     - Tree base and key index only before the first INIT. ``ch0_req_ready`` low while a packet is
       applied. Refresh starts at a count of at least the batch size.
     - ``config``
   * - DR10
     - A 4-cycle hit changes the latency that the rebanking must keep, and the exit criterion
       measures a 5-cycle hit.
     - serious
     - Node register stage with the parity check. The hit is exactly 5 cycles.
     - ``latency`` (hit latency held to exactly 5 by the limits)
   * - DR11
     - The top cannot meet 1.75% static drop. The macros alone put about 1.8 W/mm2 on a slice, and
       single bump points at 50 um give 3 to 4% in the top.
     - serious
     - Split 0.5% slice and 2.0% top. Bumps at 40 um or less per rail as pad areas on M9. M8 and
       M9 straps at least 1.6 um wide.
     - sign-off IR drop at both levels with the bump sources
   * - DR12
     - At 53% the first slice outline leaves only 10% over the synthesis cell area, less than
       scan, clock tree, repair and the hold buffers on 736 SRAM inputs need.
     - moderate
     - Outline sized from the first placed cell area (about 20,000 um2 first estimate). Sizes are
       placed cells without taps, fill and decap.
     - first placement; utilization report
   * - DR13
     - A READ waiting for a fill lowers ``chN_req_ready``. The fill it needs shares the link and
       cannot enter.
     - serious
     - At most 16 READ and WRITE outstanding per channel, queued in a 16-entry request queue, so
       ``ready`` never falls for them and FILL beats always enter.
     - pipeline model; ``workload`` (16 outstanding per channel); ``evict``, fill pressure
   * - DR14
     - Both eviction buffers hold leaves whose parents must be fetched, and those fetches' victims
       are dirty. Neither buffer can drain.
     - serious
     - One eviction buffer per level. A fetch of level K evicts dirty lines only of level K or
       above. The ordering query is one-shot and the slice queries its buffers in turn.
     - message model; ``evict``, two buffered leaves
   * - DR15
     - Four pending leaves fill a set, and the level-1 parents they wait for find no way.
     - serious
     - Leaves use ways 0 and 1, level 1 ways 0 to 2, level 2 all four.
     - message model; ``random`` (many misses in few sets); ``evict``, crowded set
   * - DR16
     - Nodes at the same line address in two channels get the same pad.
     - serious
     - Pad address {home channel, line address}, 30 bits.
     - ``workload`` (same pages on all channels, pad model keyed on all 30 address bits);
       ``evict``, pad home channel
   * - DR17
     - A WRITE sets a leaf dirty in L2 and the miss directly behind it in the same set reads the
       old tag, takes the leaf as a clean victim and drops the increment.
     - serious
     - Tag writes in flight are forwarded to the lookup and victim choice of the same set. An
       operation waiting in L2 takes each tag write into its copy.
     - pipeline model (without forwarding it finds the reverse case, a WRITE directly behind a
       miss that replaces its leaf); ``random`` (hits and fills in one set); ``evict``, tag write
       forwarding (write then miss and miss then write in one set)
   * - DR18
     - After a core reset without a new key, INIT clears the counters and old node images verify
       again under reused counters.
     - serious
     - The pad link requires that after each core reset every key index selects keys never used
       before (the engine's obligation, stated in the interface).
     - none in the block (a rule for the engine); every run checks one hash key request after
       each core reset; ``alarm``, replay after core reset (an image written back under counter 1
       before the reset is refused under counter 1 after it)
   * - DR19
     - A READ or WRITE of a leaf is in L2 while a WRITE to the same leaf is in L4. Its data read
       misses that write, and by its own L4 the write-back register has already written, so it
       answers the old counter or loses the increment. Found while writing the specification and
       shown by the pipeline model.
     - serious
     - Written register (last write, one cycle) forwarded after the write-back register.
     - pipeline model; ``latency``, write, write, gap, read (0 to 3 idle cycles)
   * - DR20
     - The refresh reads pinned node n, a PUPD then changes a minor in word 4 to 6, and the
       refresh writes half 1 with the new MAC and the old words 4 to 6. The 64x256 macro has no
       write mask, so the increment is lost. Found while writing the specification.
     - serious
     - The node is locked from the refresh's read to its write and PUPDs to it are answered RETRY.
     - ``config``, refresh at batch size 1 with level-2 writebacks
   * - DR21
     - A node fails verification. Each PREAD naming it starts another fetch, which fails again, so
       the children waiting on it never finish. Found while writing the specification.
     - moderate
     - Failed-node register per slice. PREAD and PUPD naming the node are answered ERROR.
     - ``alarm``, corrupted level-1 fill (no second FETCH of the failed node); ``alarm``, failed
       level-1 node in the walk buffer (fails on the RTL of commit 844f91d: the PREAD of a level-1
       node that failed in the walk buffer fetches it again, since the node has no tag and only
       REBASE reads the failed-node register)
   * - DR22
     - Two level-1 nodes P and R of one slice share a set. P runs a walk and is kept in way 2,
       ways 0 and 1 hold leaves pending on R, so R finds no way. P's walk needs a child whose set
       in another slice is full of leaves pending on R. Found by the message model.
     - serious
     - The walk parent is an ordinary victim. The old counters stay in the rebase unit, found by
       parent id, and the parent can be written back and fetched again during its walk.
     - message model; ``overflow``, walk with parent eviction and second overflow (leaves
       pending on three other level-1 nodes of the walk parent's set)
   * - DR23
     - Node 1's walk runs in slice 0 and needs leaf 4 in slice 1. Slice 1's leaf way holds a dirty
       leaf and its level-0 buffer holds leaf 5, whose PUPD would overflow node 2 of slice 0 and
       gets RETRY while node 1's walk runs. Found by the message model. A second overflow of the
       walk's own parent closes the same loop (by inspection, not run).
     - serious
     - Walk buffer per slice with its own fetch id and pad tag. A child that is not cached is
       fetched into it, verified under the old counter and written back under the new one by the
       usual eviction path, so a walk never waits for a way or buffer of another slice.
     - message model; ``overflow``, walk with parent eviction and second overflow (failed when it
       was added: the walk never fetched the child whose leaf set is full of dirty leaves, and the
       second parent's PUPD was retried until the watchdog). On the RTL of commit 844f91d the run
       ends ``run overflow seed 1: 26201 cycles, 761 answers, 983 fetches, 138 writebacks, 143
       grants, 104 conflicts, 2 resets`` and ``BENCH PASS``
   * - DR24
     - A miss in L2 claims the level-0 buffer for victim V. A request for V directly behind it
       compares the buffers in L1 in the same cycle, misses the claim, then misses V in the
       forwarded tags and fetches V while its dirty copy is in the buffer. The same timing lets
       a request pass an older one to its leaf that L2 is sending back to the queue. Found while
       writing the pipeline model.
     - serious
     - Buffer compare and order compare made in L2.
     - ``evict``, buffered victim (requests for V 0 to 2 cycles behind the miss); not shown by the
       pipeline model at one PVT entry
   * - DR25
     - The write-back register holds an update to row r and waits behind FILL beats of another
       node. Meanwhile row r's node is evicted and its replacement's FILL lands in r, then the late
       write overwrites the new node. Found while writing the pipeline model.
     - serious
     - FETCH sent only after the victim copy (L4). A FILL beat into row r drops a write-back
       register entry for r, whose update is already in the buffer.
     - pipeline model (fix included, no variant run); ``random`` seeds; ``evict``, fill stream
       writes (the bench cannot show that the timing was reached)

Closure review
--------------

These rows are faults found in the layout, the flow and the bench after both levels had been
routed and run through sign-off once (the slice of record r30, the top of record r32). A row
whose last column names no passing run is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR26
     - The routed levels of r30 and r32 came from held stages (``HOLD_SLICE``, ``HOLD_TOP``) and
       scripts that have changed since. No committed state rebuilds them, and a clean checkout
       places differently (r33).
     - serious
     - Every figure of the README is to come from one ``make signoff`` of a clean checkout with no
       HOLD variable, with each stage's wall time and peak memory in ``build/stage_times.txt``.
     - open: no such run yet
   * - DR27
     - The recorded stage times add up to 10 to 12 hours for a clean ``make signoff``, more than
       a working session: the top waited for the routed slice, took two ECO passes, and each
       level's sign-off ran after the other's.
     - serious
     - The top is placed, treed and routed on the slice's views after its tree, whose abstract now
       equals the routed one (no line of difference on the slice of r30); one make with two jobs
       builds the top while the slice routes; the top's finish reads its first ECO pass. The
       slice's detailed route still peaks at 34 to 42 GB (26 GB at 40% of its first iteration at
       4 threads, so the thread count is not the cause), so the two levels' routes cannot yet
       overlap.
     - open: r38 (the wall-time budget and the route memory probe), no clean run yet
   * - DR28
     - The top's clock tree was the builder's defaults with edits: 194 ps of skew at SS on the
       routed top of r32 (786 of 7,084 ``clk`` pins outside 5% of the period of the mean), two
       fifth-level nets over the slew limit, slice 3's clock pin 75 ps late, and the pinned
       store's macros clocked about 160 ps after the registers that feed them (7,188 hold
       buffers at the tree stage of r33).
     - serious
     - A tree designed for the strip (:doc:`constraints`, clock tree): the builder's tree for the
       strip's registers only, a common delay below the root, an H of its own to the four slice
       pins balanced on the view's insertion delay, branches from the H nodes for the registers
       below the strip, repeaters every 60 um at most. On the r33 placement at the tree stage:
       skew 93.7 ps at SS and 82.5 ps at FF with no pin outside the window (191.0 and 170.1 ps,
       175 and 58 outside before), no clock pin over the slew limit, 3,136 hold buffers against
       7,188.
     - r41 (tree stage, placement estimates); open until confirmed on routes
   * - DR29
     - The slice's hold at its north inputs missed by -13.2 ps at FF (303 endpoints, r30): the
       SDC took a minimum input delay of 0, as if every source were a port without delay.
     - moderate
     - Minimum input delays by port group (30, 50 and 20 ps), from the earliest arrivals that flat
       timing of the routed levels gives at FF, which every flat timing run now reports; the top
       pads the few pins that arrive earlier.
     - r36; open until flat timing of a new pair shows no hold miss across the levels
   * - DR30
     - The slice's worst routed path (-39.8 ps, r30) ran from ``u_hash_sched/rd_idx[0]``, which
       steered 2,297 mux loads, through a BUFx16f on 66 loads that the ECO's repair had added on
       placement estimates.
     - moderate
     - The buffer index is registered once per byte lane (eight kept copies of 89 to 305 loads).
       The byte parity check is deep, not wide (no net over 7 loads), and stays as it is.
     - r35 (placed slice -3.0 ps against -17.8 ps); open until routed
   * - DR31
     - The slice's static drop was 0.56% against 0.5% (r30), at the tag macros. Their M5 straps
       meet the M6 pins through two cuts already; sign-off feeds each macro's current in at the
       middle of its M4 bars, so the V4 cuts under the two middle straps carry most of it.
     - moderate
     - The tag macros' own M5 straps stand 0.72 um apart instead of 1.08 (same width and vias):
       0.46% on the placed slice by ``scripts/grid_drop.tcl``, which read 0.60% where sign-off
       read 0.56% on r30. Wider straps were left out, since their vias draw M4 pads that the deck
       flags (M4.W.3).
     - open until a routed slice's sign-off reads the drop
   * - DR32
     - ``node_hash_cycles`` measured the write-miss workload's completion rate (16.3), which waits
       on ordering queries and level-1 ways, and not the hash pipeline's rate that the
       requirement names.
     - moderate
     - ``workload`` now measures READ misses under cached parents with clean victims, 16 a channel
       outstanding, over a 1,000-cycle window, and prints the worst slice's cycles per FILL as
       ``node_hash_cycles``; the write-miss figure is ``workload_cycles_per_node``. The window
       fails on an idle link (``+hash_gap=200``). The rate is 17.24, a miss that stays listed.
     - ``workload`` (signoff bench on the RTL of 844f91d: 17.24 and 16.3)
   * - DR33
     - A PREAD naming a level-1 node that failed verification in the walk buffer fetched it again,
       against DR21. DR23's row said its overflow case fails while the README said every run
       passes.
     - moderate
     - Every crossbar request naming the failed node is answered ERROR (r35). DR23's row now says
       that its case failed when it was added and quotes the passing run.
     - ``alarm``, failed level-1 node in the walk buffer (failed on the RTL before 9925562: two
       FETCHes; passes with it); ``overflow``
   * - DR34
     - The top's surviving mutant 13 (slice 3's answer FIFO merging entries on a pop) rested on an
       argument that six queued answers are needed, which a reading of the FIFO doubts.
     - minor
     - A case with two answers in back-to-back cycles was added; it reaches only entry 0. Copies
       merging at one chosen entry show that entries 0 to 2 are caught and 3 to 7 are not, and
       slice 3's queue never holds more than 4 in any run (``make bench-depths``). The mutant
       survives.
     - ``bench-depths``; the top's mutant check on the RTL with the DR21 change (26 of 30)
   * - DR35
     - The top's global route on the placement of r33 stopped on GRT-0116 with 15 overflows on M2,
       M4 and M6, in one column of cells at the pinned store's south-west corner.
     - moderate
     - The tree stage's hold buffers for the pinned store's late macro clocks crowd that corner
       over a strap column of stacked vias. The macro clocks join the designed tree (DR28), and
       the top places at a density of 0.60, which halves its wire (0.95 m against 1.55 m).
     - r37, r41: the global route after the designed tree, on the same placement of r33, ends
       with no overflow
   * - DR36
     - Six to eight READs to distinct leaves of one leaf set of slice 2 are sent at once on channel
       2, with FILLs, pads and the response link at full speed. No READ is answered in 20,000
       cycles, and four of the leaves are fetched 361, 359, 180 and 180 times. Each verification
       makes its way valid, and a younger request of the set, already waiting to replay, reaches
       the lookup one cycle ahead of the older request that waits on that leaf. It takes the way
       as a clean victim, so the older request misses and fetches its leaf again into the other
       way, which has just been verified in turn. Three to five READs are answered.
     - serious
     - The request queue holds its replay for the cycle after each verification completion
       (commit 1e16cfe, r40). The replay choice is registered, so in that cycle it was made
       before the completion woke its waiters. Held for one cycle, the choice sees them, and the
       oldest woken READ reaches the lookup first and finds its leaf valid. This follows the
       plan's rule that waiting entries go back oldest first. ``node_hash_cycles`` moves from
       17.24 to 17.86 and ``workload_cycles_per_node`` from 16.30 to 15.96.
     - ``latency``, leaf-set thrash (failed on the RTL of commit a570609: ``6 of 6 READs to set 46
       of slice 2 unanswered after 20000 cycles, 1082 leaf FETCHes``, and the same for 7 and 8
       READs, ``BENCH FAIL 3 errors``). On 1e16cfe, 3 to 8 READs are answered in 85, 93, 125,
       133, 165 and 173 cycles with exactly one FETCH per leaf, and the run ends ``BENCH PASS``
   * - DR37
     - The rebuilt slice's finish, before any ECO pass, misses setup by 36.2 ps at SS from the
       eviction unit's registered writeback pick into the byte parity alarm, and by 21.2 ps into
       the response data. The read index drives the word select of eight buffers through three
       placement buffers and 377 ps.
     - moderate
     - The pick and the channel port's continuation index are registered once per byte lane, as
       the hash scheduler's read index was (DR26). The lane copies load exactly what the single
       registers load.
     - r42: the mapped netlist keeps all 48 copies (2 to 170 loads each); the twelve bench runs
       pass; the routed result is in the clean run of r42
   * - DR38
     - On the designed tree's global routes the top's worst setup paths are the scan inputs of
       slice 0 into the slice (-73.3 ps), timed at one functional cycle in the flow mode though no
       sign-off mode times them so.
     - minor
     - The flow mode times the scan inputs at nine cycles, as the shift mode's 10 ns clock does,
       and holds them at the same edge. The SDC stops when a scan input reaches anything but a
       scan input.
     - r42: worst setup on the same global routes -35.7 ps (TNS -55.5 ps against -325.1 ps); the
       premise check stopped on a probe that joined ``scan_in[36]`` to a D pin
   * - DR39
     - An ECO pass routes the whole layout again even when the routed database has nothing to
       repair, and a plain ``make`` routed at 4 threads, so the clean run could not fit six hours.
     - moderate
     - A pass that finds setup and hold met at both corners, no slew or capacitance miss and no
       clock or constant-net edit writes the routed database out unchanged. Routes and ECO
       passes run at 10 threads under the route lock.
     - r42: stage times of the clean run
   * - DR40
     - A partition's timing views written in one session with several corners loaded can give the
       fast view the slow corner's delays, which would hide hold misses at the top.
     - minor
     - Each view is written in a session of its own, and its corner's Liberty is the first read.
       The fast view of the routed slice of r30, written again in a session that reads only the
       fast corner's Liberty, is identical to the flow's (21,415 lines, no difference).
     - r42: probe on the routed slice of r30 (clock-to-output of ``xo_req_valid`` 264.8 ps at FF
       against 416.0 ps at SS)
   * - DR41
     - The slice's north outputs took a minimum output delay of 0 from the mean clock, which no
       figure supported.
     - minor
     - Flat timing of the routed levels now gives, for each output group at FF, the earliest
       arrival at the slice pin that still meets hold in the top, and the outputs take bounds by
       group with a 10 ps margin (-15 ps on ``pad_req_*`` and ``ord_evict_*``, -10 ps on
       ``xo_rsp_*``, 0 where the top gives more).
     - r43: flat timing of r32 around r30 (``FLAT_OUTPUT`` lines); the routed slice of r30 meets
       the new bounds alone at FF (smallest slack 33.8 ps); no layout has been built with them
   * - DR42
     - The top's mutant 106 (slice 2's parent update request for its second leaf buffer held low)
       survived every run: a dirty leaf evicted into that buffer is never written back, and no
       run read that leaf again.
     - minor
     - The evict run has a case in which two dirty leaves of slice 2, with parents in slices 1 and
       3, are evicted in consecutive cycles, and each must be written back once and verify on a
       later READ.
     - r42: the case fails on a hand-made copy of the mutant (``BENCH FAIL 8 errors``) and passes
       on the RTL with six seeds; the mutant draw was not run again
   * - DR43
     - An ECO pass that repairs anything routes the whole layout again: on the slice of r42 the
       pass took 97 minutes at 41.6 GB for a setup miss of -42.0 ps, a hold miss of -1.2 ps and 22
       slew misses, as long as the detailed route itself.
     - serious
     - The pass first makes threshold-voltage swaps of its own with ``replace_cell``, which keeps
       every footprint, pin and wire (``flow/vt_repair.tcl``): faster drivers for slew, faster
       cells on setup paths where their hold slack leaves 5 ps, slower cells on hold paths where
       their setup slack leaves 30 ps. The resizer's own swap is not used, since it destroyed the
       wires of the nets it touched (28 open nets on the slice of r44). The pass reads the routed
       parasitics again and writes the database out with its routes when setup, hold, slew and
       capacitance are met and no wire was lost. Otherwise the cell repairs follow, swapped cells
       stay locked, and at most 200 changed cells are routed again with their neighbours' nets.
     - r44 (probe on the routed slice of r42: setup -42.0 ps to +15.1 ps, hold -1.2 ps to
       +2.9 ps); r45: on its routed slice 15 setup and 560 hold swaps took setup from -15.9 ps
       to +16.9 ps and hold from +0.9 ps to +7.0 ps on the extracted parasitics, no wire lost,
       routes kept, pass 474 s
   * - DR44
     - The top's global-route stage of the clean run r44 stopped on EST-0104 (inconsistent
       parasitics state) right after replacing 5 constant gates by 44 tie cells: the gates were
       replaced between an incremental route's start and end, and the deleted nets stayed in the
       estimator's list. The slice has no such gate, so its stage passed.
     - serious
     - The constant gates are replaced before the global route, with a detailed placement, so the
       route carries the tie cells from its start.
     - r44: the top's stage, started again on the same tree-stage database, replaced the 5 gates
       and went on to its global route
   * - DR45
     - Two nets of the routed slice of r42 crossed the 320 ps slew limit only once routed
       (``u_pvt/net11772``, 60 pins, 297 ps estimated on global routes and 332 ps routed;
       ``walk_fill_data[44]``, 253 and 325 ps). Across all 111,684 nets, those estimated over
       100 ps read a median 2 to 4% and a tenth of them over 14% more once routed, up to 1.31
       times.
     - moderate
     - The global-route stage's repairs aim at a 250 ps limit, set in that session only, with their
       20% margin, so that 1.31 times the estimate stays under 320 ps.
     - r44 (the comparison, by a probe on r42's global and routed databases); r45: the slice's
       global-route repair found 478 slew misses against 250 ps and mended them, and the routed
       slice read none against 320 ps
   * - DR46
     - After bring-up with fixed latencies (every FILL 30 cycles after its FETCH, every pad 1 cycle
       after its request), 16 READs on four channels whose 16 level-1 parents all live in set S of
       one slice were not answered in 30,000 cycles; one parent was fetched 245 times. Under load,
       the READ of a dirty leaf whose parent, grandparent and leaf share set S of its home was not
       answered in 58,000 cycles, and its parent was fetched 1,469 times.
     - serious
     - A PREAD or PUPD for a missing parent started its fetch only if a way was free when it
       arrived, and the verified parent was a clean victim for the next PREAD of the set before its
       child came back. A fill now keeps its way from the victim choice until its first hit (tag
       bit 26), and each upper level has one turn for a request refused for want of a way, the other
       class first, so an eviction buffer's PUPD is not starved (plan, Ways and victims).
     - ``evict``, crowded parent set (16 and 8 READs answered in 1,874 and 808 cycles with one
       FETCH per parent) and starved parent update (the leaf's READ answered in 2,059 to 6,411
       cycles over 24 seeds); both failed on the RTL before the change. Updates and reads checks
       that PREADs and PUPDs take the turn in alternation
   * - DR47
     - A dirty leaf whose PUPD met a parity fault injected on its parent's load was dropped on the
       ERROR answer, and its next READ was answered OK with minor 0 from the image in memory. A
       dirty victim whose copy took a parity fault in the node register was written back with a
       valid MAC under a new counter, and its next READ was answered OK with major 1.
     - serious
     - The first ERROR answer to a PUPD sends the buffer back to its ordering query, since a
       parity fault leaves the parent unchanged; a second ERROR, from a parent that failed
       verification, drops it. The home of a parent that refuses a PUPD because it failed
       verification loads it into its failed-node register, so it is not fetched and verified
       again when its way is reused, and the dropped child's older image cannot verify under it.
       A parity error at the hash input drops the buffer after its PUPD, with no writeback, so the
       node's later requests are answered ERROR.
     - ``alarm``, parent update answered ERROR, victim copy with a parity error, and dropped child
       of a refetched parent (the READ of the dropped leaf was answered OK from its older image on
       the RTL of 4519d34); each failed on the RTL before its change. The register holds one node,
       so a later failure in the same slice freed the parent again (closed by DR53)
   * - DR48
     - A leaf whose FILL was tampered while it sat in the walk buffer went into the failed-node
       register and its slot was marked done, so it was asked for its pad under the new major
       while memory held it under the old one, and every later READ was answered ERROR. A
       tampered child fetched as a miss through a free way was fetched in every pass, and the walk
       never ended (121 FETCHes).
     - serious
     - A leaf that fails in the walk buffer keeps its slot open and is fetched and verified once
       more under the old counter. A second failure, or a failed level-1 or level-2 child, goes to
       the failed-node register and its REBASE is answered ERROR, which ends the walk. A leaf that
       failed as a miss is fetched by its next REBASE through the walk buffer only (plan, Rebase
       of an inner node).
     - ``alarm``, child refetched in the walk buffer and tampered child in a free way; both failed
       on the RTL before the change
   * - DR49
     - A leaf below a failed parent was answered ERROR while its FILL was still owed, and the next
       miss sent its FETCH under the same fetch id and took the late FILL as its own. A pad
       response or FILL for an id whose request had not yet transferred on its link was taken, and
       an untampered node failed verification.
     - serious
     - A PVT entry and the walk buffer keep their fetch id until the FILL of their FETCH has ended,
       and take FILL beats only after the FETCH has transferred. The top's pad port keeps a pending
       bit per id, set when the request transfers and cleared by its response, and drops other
       responses.
     - ``config``, pad response and FILLs for ids not pending, and fetch id of a failed leaf;
       ``alarm``, walk buffer FILL owed after a failed parent read. Each failed on the RTL before
       the change (15e977b), the last run alone there. The last also fails on the present RTL with
       the walk buffer's part of the change taken out
   * - DR50
     - A REBASE answered RETRY by a full crossbar input FIFO carried 0 in ``ctr`` instead of the
       child id (185 to 218 of about 260 to 340 RETRY answers).
     - minor
     - The immediate RETRY carries the request's node. No walk reads ``ctr`` of a RETRY, so
       nothing changes at the ports. The crossbar's own RETRY for lost arbitration still carries
       0 (plan, Rebase of an inner node).
     - no case at the ports; a monitor on ``xo_rsp_*`` that was not committed counted 145 of 275
       RETRY answers with 0 in ``overflow`` before the change and none after
   * - DR51
     - The sign-off rtl check of the routed slices of r44 and r45 failed on 84 registers of the
       channel port (``ch_rsp_addr``, ``cont_addr``, ``skid_addr``): the eviction unit's writeback
       pick register has no reset and can hold 7, which names none of the 7 buffers, and the
       out-of-range read was 0 in the check and another buffer's line in the netlist.
     - moderate
     - The writeback line reads zero when the pick names no buffer.
     - r46 (sign-off rtl check of the slice)
   * - DR52
     - Leaf X, its level-1 parent Q and its level-2 parent Z live in one slice, and Z's minor for Q
       and Q's minor for X stand at 63. Both leaf ways of every other set of X's channel hold dirty
       leaves. X's writeback overflows Q, and Q's walk sends every child through the walk buffer.
       READs on the other channels then push Q into the level-1 buffer, and Q's PUPD, which would
       overflow Z, is answered RETRY while the walk runs. The walk buffer's ordering query for Q
       conflicts with Q's buffer and with X's pending READ, whose PREAD of Q is answered RETRY, so
       the walk never ends, Q is never written back and X's READ is never answered. A dirty child
       pushed into a leaf buffer while Q is buffered closes the same loop through its own ordering
       query, since the walk's REBASE of it is answered RETRY.
     - serious
     - A PUPD for an open slot of a walk parent that is not cached is answered {new major, 0} from
       the rebase unit and leaves the parent unchanged, since that minor has been 0 in every copy
       of the parent since the overflow. The walk buffer sends its PUPD without an ordering query,
       since it moves only its own slot and cannot overflow. A REBASE whose child waits in an
       eviction buffer that has not sent its PUPD is answered OK, since that PUPD reaches the
       parent during the walk (plan, Rebase of an inner node). The same rules serve a level-2
       walk parent in the level-2 buffer, which no case covers. A parent that failed verification
       still answers ERROR. The message model of 869ce2c passes with these rules (590,210
       states) and deadlocks without them or without any one of them (model results, Message
       model). It leaves out the level-2 buffer.
     - ``overflow``, buffered walk parent, and buffered walk parent, evicted child. Both failed on
       the RTL before the change (commits dee79ad and 1207a5b: ``READ of leaf 25a96541 not
       answered within 20000 cycles`` and ``leaf 2096a5a8 not written back within 20000 cycles``,
       ``BENCH FAIL 2 errors``). On 3eb09a5 the READ is answered after 5,242 cycles and the child
       written back after 5,466, and all twelve runs end ``BENCH PASS``. Copies of 3eb09a5
       without the first or the second rule fail both parts, and a copy without the third rule
       fails the second part
   * - DR53
     - A dirty leaf whose level-1 parent was cached and good met node parity faults on two loads
       of the parent in a row and was dropped on the second ERROR answer, and its READ was
       answered OK with minor 0. A leaf dropped under a parent that had failed on one tampered
       FILL was answered OK with minor 0 once another parent of the same slice had failed and
       taken the failed-node register, and the first parent's way had been reused.
     - serious
     - A slice answers a PUPD whose parent's load meets a parity fault RETRY, because the parent
       in the macro is unchanged, so ERROR comes only from a parent that failed verification or
       from the top's pinned-store parity. A buffer answered ERROR twice is written back with
       word 7 zero instead of being dropped. That image verifies under no counter, so the node's
       later requests are answered ERROR whatever its parent does later (plan, Dirty eviction and
       parent update).
     - ``alarm``, parity faults on a good parent's loads, and dropped child after a later failure
       in its parent's slice; both failed on the RTL before the change
   * - DR54
     - With 16 READs outstanding per channel, each a miss under cached parents with a clean victim
       (186 leaves a channel, every FILL and pad one cycle after its request), the worst slice
       took 18.23 cycles per hashed node over a 20,000-cycle window on the RTL of 208662d, in
       each of four draws of tree base and key, against the 17.86 of the README's targets. The
       RTL before DR46 gives 17.67 on the same draws. Every fetched node's first hit wrote its
       tag only to clear the keep bit, and that write held the pipeline head for a cycle, so
       each READ miss took one lookup slot more.
     - moderate
     - A first hit that writes no tag of its own places the clear in one of two clear slots. A
       slot writes the tag in a cycle when no lookup reads the tag macros, lookups see the bit
       cleared from the cycle after the hit, and a tag write of the update stage to the slot's
       set and way supersedes it. With both slots taken the hit writes the tag as before (plan,
       Ways and victims). A trial with one slot, not committed, gave 17.86.
     - ``workload``, READ miss rate (fails above 17.86 in any draw). On 208662d it read 18.23
       and failed in all four draws, and on 78044e6 it reads 17.68 in each (``FIGURE
       read_miss_cycles_per_node 17.68``). ``workload_cycles_per_node`` went from 14.78 to
       14.22 and ``node_hash_cycles`` from 17.86 to 17.54. ``evict``, crowded parent set, 16
       and 8 READs answered in 1,420 and 824 cycles with one FETCH per parent, and starved
       parent update, the leaf's READ answered in 1,588 to 5,918 cycles over 24 seeds, both on
       78044e6. A copy of that RTL with the keep bit never set fails both (9 of 16 READs
       unanswered with a parent fetched 28 times, and the READ open after 20,000 cycles).
       ``make bench`` on 0a12d9e: each of the twelve runs ends ``BENCH PASS``
   * - DR55
     - The sign-off rtl check of the routed slice of r48 failed on the same 84 channel-port
       registers as in DR51 (``ch_rsp_addr``, ``cont_addr``, ``skid_addr``), after that change,
       and so did the slice of r50 after global route (``84 of 20401 registers' next states
       differ from the RTL``, 488 s, RTL of 2d69503). ``line`` in the eviction unit was an
       unpacked array, which synthesis infers as a memory. The read port behind
       ``writeback_line`` took in the pick register ``wb_pick_idx`` as its address register,
       memory mapping split that register out again without its ``keep``, and the copy was
       merged with ``wb_pick_lane[7]``, which loads the same index. The netlist therefore selects
       the line by ``wb_pick_lane[7]`` and checks the range with ``wb_pick_idx``, where the RTL
       uses ``wb_pick_idx`` for both. Our reading is that the check compares the two registers as
       independent values, so the three address registers fed by the line differ while the
       outputs agree. The FETCH staging flag, which synthesis merges into bit 5 of the staged
       fetch id, was taken for the cause first and is read from that bit now, which changed
       nothing in the check.
     - moderate
     - ``line`` is a packed array, so it is not inferred as a memory, and the synthesized
       ``writeback_line`` is selected by ``wb_pick_idx`` alone (4313955). Nothing changes at the
       ports, and the slice's cell area at synthesis goes from 19,910.3 to 19,894.5 um2.
     - the bench runs, unchanged. Against the netlist of r50, a copy of the RTL that selects the
       line by ``wb_pick_lane[7]``, not committed, passes the check (``20371 of 20401 registers'
       next states proved equal to the RTL``). The slice of 4313955, synthesized again and
       placed, with the global-route stage's constant-gate step run on the placed database (it
       replaced no gate), passes with the same count in 580 s. In both passing runs 30 compare
       points rest on 20,000 random cycles. The slice of ee486fc after global route (r51) passes
       too, in 578 s, and so does the routed slice of r52 in its whole sign-off run (1,598 s, 30 of
       62,141 compare points on 20,000 random cycles)
   * - DR56
     - With READs (and in a second form 30% WRITEs) from all four channels to new leaves whose
       level-1 parents share one set of slice 0, FILLs 20 to 400 cycles after their FETCH, a
       request was not answered within 200,000 cycles on the RTL of 4eff532. Slice 0's level-1 turn
       was held by a PREAD or a leaf eviction buffer's PUPD whose repeats never reached slice 0
       again. The crossbar's round-robin rotates among sources, so a source that wins only in the
       cycle after another source's win sends whichever request it has then, and a request repeated
       at a fixed distance after its RETRY lost every time. With that fixed, a holder's PUPD still
       lost for good in one draw: the other sources kept slice 0 at eight answers owed, and the
       holder found it full at every repeat.
     - serious
     - The crossbar records each request that loses at its destination. A pointer over the records
       marks each on its first visit and stops at a marked one, which then wins when it is next
       sent. While it stops, the slice takes other requests only up to seven answers owed, and the
       pinned store takes none (plan, Crossbar). The turn ends with the holder's answer, which now
       comes within a bounded time (plan, Ways and victims).
     - ``turn`` (cases A and B, seeds 2 and 11). On 4eff532 seed 2 fails case B and seed 11 both
       cases, and over seeds 1 to 12 case A fails 3 times and case B 7 times. With the pointer
       alone (not committed) seed 11 failed case B as above, and a pointer that favoured every
       record on its first visit made ``evict``'s updates and reads case miss its bound (2,540
       cycles against 2,450). On e87bb07 the 17 bench runs end ``BENCH PASS``, seed 11 answers
       all 1,200 and 1,500 requests with the longest wait 55,941 and 56,716 cycles, and
       ``workload``, ``latency`` and ``evict`` give the figures of 4eff532 (14.22, 17.54, 17.68,
       5 and 4 cycles)
   * - DR57
     - A slice alone, with ``PVT_DEPTH`` 24, its crossbar input fed one request a cycle by three
       other sources with 8 outstanding each and its channel busy, answered every crossbar
       request RETRY from the first cycles on, and no READ was answered (RTL of 4eff532). The
       input FIFO's head waited while the answers queued and owed, this cycle's immediate RETRY
       included, exceeded two. With a request arriving in every cycle, each RETRY written replaced
       the one popped, so the count never fell and the two waiting requests were never taken.
       The top of 4eff532 sends no request to a slice that owes 8 answers, which kept the block
       clear of this in every bench run, but the specification gives no such limit.
     - serious
     - The FIFO's head also takes the pipeline head after it has waited 7 cycles, whatever the
       count says. The count only paces crossbar requests against channel requests: the answer
       FIFO cannot overflow, since requests waiting, in the pipeline and answers queued add up to
       at most six (plan, Lookup pipeline).
     - ``xinput`` (seeds 1 to 3). Each fails on 4eff532 (``BENCH FAIL 2 errors``, no request of
       the other sources served) and passes on e87bb07. A head that took the pipeline whenever
       it could, without the count (not committed, and not run on this case), slowed the
       READ-miss rate case from 17.68 to 17.94 cycles per node and ``node_hash_cycles`` from 17.54
       to 17.86, so the count stays as a pace
