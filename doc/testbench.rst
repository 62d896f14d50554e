Testbench
=========

The top-level testbench (``ite_top_tb``) drives ``ite_top`` through its ports only and checks every
port against the interface specification. It models the partners of the block and keeps its own
reference of every counter it has touched. The Python model of the tree (``model/ite_model.py``)
defines the node format, the addressing, the Horner MAC, the counter rules and the bench's pad and
hash key functions. The generator in ``tests/cases`` writes vectors from it, and the bench checks
its own GF(2^64) multiply, Horner MAC, pad, hash key, INIT image and leaf counter sequence against
them before any traffic.

What the bench models
---------------------

Memory controllers
   One per channel. The controller issues READ, WRITE, INIT and CFG, keeps at most 16 READ and
   WRITE requests outstanding with distinct tags, and varies ``chN_rsp_ready``. Its memory is
   sparse. A node line that was not written since the last core reset reads back as its INIT
   image, because a full INIT of the tree region does not fit in a simulation. Each FETCH is
   answered with one FILL of the line as it stood when the FETCH left the block, after a random or
   zero delay, with optional gaps between beats. Random runs also place READ and WRITE beats
   between the beats of one FILL, which the specification allows. WRITEBACKs are stored when their
   last beat transfers. A directed case may also store a node image that an earlier history would
   have left, such as a level-1 node whose minor for one child is 63, with its MAC under the counter
   that its parent's stored image gives it. This stands in for 63 writebacks of that child. A leaf
   with a major above 2^24 stands in for a long history of overflows in the same way.

Encryption engine
   The pad for (key index, pad address, parent counter) is a keyed 64-bit mix that also takes the
   reset epoch, and the hash key H is a mix of (key index, epoch), never zero. Every core reset
   starts a new epoch, so no key survives a reset. Requests are taken with a random
   ``pad_req_ready`` and answered exactly once, out of order, after a random delay. Random runs
   also send responses with ids of the unused sources 6 and 7, which the block must drop.

Mesh source
   A random word every ``mesh_clk`` cycle (valid about 60% of the time), checked at the east edge
   two cycles later.

Resets
   ``rst_n`` is driven on the falling edge of ``clk`` and ``mesh_rst_n`` at an offset inside a
   ``mesh_clk`` cycle, so the two are asynchronous to each other. The controller and engine models
   drop all their state when ``rst_n`` falls.

What is checked
---------------

Checks start once a reset has acted (six cycles into the first one), so that a random or all-ones
start state is never judged.

* Channel links. Every COUNTER response matches the reference: major in ``data``, minor, status,
  ``last``, tag and address. A WRITE that finds minor 63 gives status OVERFLOW with the new major
  and minor 0 on beat 0 and the old words 0 to 6 on beats 1 to 7. Two requests to one data line are
  answered in the order they were taken. Beats of one response are back to back and keep their op,
  tag and address. A response held by low ``chN_rsp_ready`` keeps its valid and fields.
* Ready rules. ``chN_req_ready`` is low only during reset and the tag clear, on channel 0 while a
  CFG packet is applied, and while at least three INITs are outstanding. It rises on all four
  channels in one cycle, at most 80 cycles after ``rst_n`` is released. After a CFG beat,
  ``ch0_req_ready`` is low in the next cycle, and after a key index it stays low until the hash key
  has arrived.
* FETCH. The line is a node line of levels 0 to 2 of the configured tree, related to a requested
  leaf (the node, an ancestor or a sibling), and its fetch id is not outstanding on the channel.
* WRITEBACK. The line is a node line of levels 0 to 2. An INIT writeback is exactly seven zero
  words and the pad for (pad address, counter 0). Any other writeback carries MAC =
  horner(words 0 to 6, counter) XOR pad(counter), where the counter is that of the last pad request
  for the node's pad address, and the counter is larger than the one of the node's previous
  writeback or INIT, so no counter value is used twice. A leaf's words equal one of the states the
  reference gave it between its last answered write and its last taken write. An inner node's
  counter for each child is at least the counter of that child's last writeback. A writeback with
  word 7 zero is the image of a node whose parent refused its update. It is stored without these
  checks and is allowed only while an alarm is expected.
* Pad link. Every request carries the configured key index and a free id. A slice only asks for
  pads of nodes homed in its own channel, under a counter no older than the node's last writeback.
  The root refresh (source 4) names only pinned nodes in use, under the root's counter for the node:
  the k-th refresh of pinned node n since the core reset uses {root major, k}. When a root minor
  at 63 is moved, the root major is incremented and every one of the 64 pinned nodes is refreshed
  once under {new major, 0}, in any order. The hash key request (source 5) has the all-ones
  address and counter 0. A held request keeps its valid and fields.
* Hash key. Every key index write after a core reset is followed by exactly one hash key request,
  so a key held from before the reset is never used again.
* Alarm. ``pad_alarm`` stays low in normal runs. In the alarm run it rises with the expected
  source, holds its first source and stays high until the core reset.
* Ordering monitor. ``pmu_ord_answer`` follows each ``pmu_ord_query`` of its slice, never in the
  same cycle and never without one, and ``pmu_ord_conflict`` only comes with an answer. Without
  contention (no other slice querying or answered within four cycles) the conflict latency is
  exactly 4. At the end of a run without a rebase, each slice has at least as many granted
  evictions as eviction writebacks.
* Hit latency. A READ or WRITE to a cached leaf on a quiet link is answered exactly 5 cycles after
  it transfers, and no FETCH is sent for it. Cycles are counted between clock edges: a request
  that transfers on edge 0 must find ``chN_rsp_valid`` high when it is sampled on edge 5, which is
  what the five register stages of the hit path give. A late answer is still waited for, so that
  the failure gives the latency seen. A request that transfers in the cycle after a WRITE to the
  same clean cached leaf is held to the same 5 cycles, because it takes the WRITE's tag write by
  forwarding (specification, Tag write forwarding), and no stall of the pipeline applies to it.
* Mesh. ``mesh_out_data`` equals ``mesh_in_data`` of two cycles earlier in every cycle.
  ``mesh_out_valid`` does the same outside mesh resets. It is low from the fourth cycle of a mesh
  reset until three cycles after its release, and a word presented from the third cycle after the
  release is carried.
* Reset. During a core reset (from its sixth cycle, which allows for the synchronizer, the slice's
  reset register and the output register) no request is ready, and ``chN_rsp_valid``,
  ``pad_req_valid``, ``pad_alarm`` and the ``pmu_ord`` outputs are low.
* Drain. Every run ends with every request answered, every FETCH filled, every INIT written back,
  every pad request answered and the links quiet.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``test=workload``
     - WRITE misses on all four channels, 16 outstanding per channel, FILLs back to back and
       parents warm. Every miss fills one leaf and evicts a dirty one. Gives
       ``workload_cycles_per_node`` and the activity for power. Then, after a core reset, READ
       misses on all four channels under cached parents with clean victims, which give
       ``node_hash_cycles``. Last, four draws of the READ miss rate case below, each after its own
       core reset, which give ``read_miss_cycles_per_node``.
   * - ``test=latency``
     - READ and WRITE hits on each channel on a quiet link, a dirty eviction without contention,
       evictions from all slices at once, then on each channel two WRITEs to one cached line in
       consecutive cycles and a READ of it 0 to 3 idle cycles later. Then the directed cases
       below, from requests behind a clean write to the leaf-set thrash. Gives
       ``hit_latency_cycles`` and ``conflict_latency_cycles``.
   * - ``test=reset,seed=3``
     - Core reset in mid-traffic at a random length, in the middle of a FILL and during the hash
       key fetch, a CFG in the first cycle after ``ready`` rises, a mesh reset in mid-traffic and
       in each cycle of a mesh transfer, and both resets together at their minimum length.
   * - ``test=reset,seed=5,verilator+rand+reset+2,...``
     - The same from a random start state of the design.
   * - ``test=evict``
     - Two evictions to one parent, a parent and its child evicted together, crossed victims whose
       parents are being verified, and requests to a node in the eviction buffer at several delays.
       Then the directed cases below, each marked in the log by a ``section`` line, and rebase
       walks of a level-1 and a level-2 node. Last, draw 11 of the starved level turn and draw 1 of
       the crossbar input under steady load, since the bench holds at most twelve runs.
   * - ``test=overflow``
     - One line written 70 times (OVERFLOW and the old counters). Then two leaves, under two
       level-1 nodes of slice 3, are each written back 63 times, and the first leaf's 64th
       writeback starts a walk of its parent. During the walk, leaves pending on three other
       level-1 nodes of the walk parent's set are read, both leaf ways of the set of one of the
       walk's children are made dirty, and the second leaf is written back, which would overflow
       the second parent during the first one's walk. The k-th writeback of each leaf must use
       counter k, also for k = 64. Then the two buffered walk parent cases below.
   * - ``test=alarm``
     - A corrupted leaf FILL (source {slice, 0}, ERROR for the waiting READs, a clean refetch
       after), a corrupted level-1 FILL, a replayed node image after a core reset, node register
       parity, hash unit parity and pinned store parity through the error injection register,
       a child whose FILL is corrupted while a walk fetches it into the walk buffer (source
       {child's home, 0}, the walk still ends), the two walk buffer cases below, and a dirty leaf
       evicted after its level-1 parent was pushed out, whose parent update meets a corrupted
       refetch of the parent (source {parent's home, 0}), each after its own core reset, then
       normal traffic.
   * - ``test=config``
     - An unaligned tree base, tree base and key index sent after INIT (ignored, no key fetch), an
       unknown register, a pinned node change below a batch size of 255 (no refresh), batch size
       0 (refresh starts at once), batch size changes in traffic, batch size 1 while pairs of
       level-2 siblings under one pinned node are written back together (slots 54 to 60, whose
       minors sit in words 4 to 6) and fetched again, one more pair at batch size 2 (two log
       entries in one batch), and a zero base and key index. Then two level-2 nodes under two
       pinned nodes are written back together 66 times at batch size 1, each time through a new
       level-1 child and leaf. The k-th writeback of each must use counter k. The first 64th
       writeback starts the walk of its pinned parent, and the other, which would overflow the
       second pinned node during that walk, waits for the walk to end, because the top runs one
       walk at a time. The 64th refresh of a pinned node overflows the root.
   * - ``test=random,seed=N``
     - Mixed READ and WRITE traffic on all channels with back-to-back writes to one line and to one
       page, hits and fills in one set, many misses in few sets (more leaf misses than PVT
       entries), reserved ops, random delays and stalls on every link, then 66 WRITEs to one line
       per channel (at least one OVERFLOW each) under the same stalls, and hit probes at the end.
       The seed selects the address pool and the stall profile.
   * - ``test=turn,seed=N``
     - Not in the listed runs. Two cases that crowd one level-1 set of slice 0 from all four
       channels, each after its own core reset with batch size 1 (see Starved level turn). The
       seed draws the sets, the FILL delays of the second case and the traffic.
   * - ``test=xinput,seed=N``
     - Not in the listed runs. One ``ite_slice`` alone (``ite_slice_alone``), while the block
       stays in reset. The slice's crossbar input takes one request per cycle under steady load from three
       other sources, below. The seed selects the slice, tree base, key, parent pages, leaves and
       partner timing.

Crossbar input under steady load
--------------------------------

The bench runs draw 1 of this case at the end of the evict run, with the slice's default
``PVT_DEPTH`` of 12, since the sign-off's mutant check builds the slice without its parameters. The
results below were taken with ``PVT_DEPTH`` 24 on the RTL of 4eff532. With 12 on that RTL, draws 1
and 2 fail in the same way (``+test=xinput``).

The case drives the ports of one slice and models everything around it as the block bench does at
the block's ports: a memory controller with sparse memory (FILL 2 to 12 cycles after its FETCH, the
response link ready 90% of the time), the encryption engine (credit 1 to 3 cycles after a pad
request, pad 2 to 10 cycles after the credit) and the ordering logic, with the other slices
answering no query as a conflict. Bring-up is a reset, tree base and H on the configuration
inputs, and one INIT on each of four node lines, whose WRITEBACKs must equal the INIT image.

We pick four parent pages whose level-1 nodes are homed in the slice for every channel. For each,
two leaves of each other channel send PREAD (80%) or, after an ordering query that is not a
conflict, PUPD for their own slot, each under its own source and tag. That is 8 requests per
source and 24 in all. A request is sent again 4 cycles after its RETRY arrives and the next one 1
or 2 cycles after an answer. The top takes every request into a queue of up to six and passes one
per cycle into ``xi_req``. A request that finds the queue full is answered RETRY by the top. The
slice's own channel keeps 16 READs and WRITEs (half each) outstanding on three leaf pages under
each parent page and four other pages.

The slice's own crossbar requests to itself join the same queue. Requests to another slice are
answered OK from a counter model of that slice's parents, or RETRY one time in five, and requests
to the pinned store are answered OK from the same model. The model runs a rebase walk when one of
its parents overflows and sends REBASE for the children homed in the slice.

Checked:

* Every COUNTER answer gives major 0 and the line's write count as minor. Every answer to a PREAD
  or PUPD of the other sources gives the counter of its slot, which only that leaf's PUPDs move.
* FETCH and WRITEBACK name node lines of levels 0 to 2. A WRITEBACK carries the MAC under the
  counter of the last pad request for its line. Pad requests are for nodes homed in the slice and
  never exceed the two credits.
* Every crossbar answer names a request that the slice took and still owes, no slice request names
  the wrong destination, and the slice keeps at most 8 requests outstanding.
* Every READ and WRITE, every request of the other sources and every own crossbar request is
  answered (OK for the other sources) within 20,000 cycles of its transfer or first send. Traffic
  runs for 8,000 cycles, then the case waits for the drain.

The log gives the served requests and the RETRY counts of both the slice and the top.

On the RTL of 4eff532 each of the three runs ends ``BENCH FAIL 2 errors`` after about 20,220 cycles
and 3 seconds. The slice answers every request of the other sources RETRY from the first, and no
READ or WRITE is answered after the first few cycles of traffic:

.. list-table::
   :header-rows: 1

   * - run
     - slice
     - first unanswered request (cycle)
     - oldest unanswered WRITE (cycle)
     - served, RETRY by the slice
   * - ``test=xinput,seed=1``
     - 3
     - PREAD of leaf 0b979ed, source 2 (213)
     - tag 0, line 5503d03 (215)
     - 0, 14,882
   * - ``test=xinput,seed=2``
     - 2
     - PREAD of leaf 0f36fb4, source 3 (220)
     - tag 0, line 2876dce (222)
     - 0, 15,836
   * - ``test=xinput,seed=3``
     - 1
     - PREAD of leaf 0cb1f73, source 3 (214)
     - tag 2, line c219206 (220)
     - 0, 15,579

Cycles are counted from the start of the case, and traffic starts at about cycle 212. Seeds 4 to 12
fail in the same way.

The top of 4eff532 takes no request for a slice that owes 8 answers, a limit that the
specification does not give. With that limit added to the model (``+xin_owed=8``), seeds 1 to 4
pass, with about 1,950 requests of the other sources served and 34 WRITEBACKs in seed 1. With a
limit of 9, 10, 12 or 16, seeds 1 to 3 fail as above. The passing form shows that the model's answer
paths (own PREADs to itself and to other slices, eviction queries, WRITEBACK MACs) work on the RTL
of 4eff532. No walk of the model ran in any run, so that path is untested. With
``+xin_sources=0`` (own traffic only) seeds 1 to 4 pass.

On the RTL of e87bb07 (the input FIFO's head goes after 7 cycles of waiting, DR57) seeds 1 to 8
pass without the limit, each in 1 to 2 seconds. In seed 1 the other sources' 11,461 sends were
served 717 times and answered RETRY 10,744 times (6,642 of them by the slice), the longest wait of a served request was 5,419 cycles, and the
channel's 2,055 READs and WRITEs were all answered.

Directed cases in the evict run
-------------------------------

Several cases need one leaf way of a set to be taken, so that a miss has only the other way. The
bench holds back every FILL while a read to a third leaf of the set is pending, which the link
allows (FILLs may come after any delay). Pseudo-LRU may still put the pending leaf in the way we
meant to keep, and then the case runs as an ordinary miss; the bench cannot tell the two apart.

.. list-table::
   :header-rows: 1

   * - section
     - stimulus
     - checked
   * - tag write forwarding
     - A WRITE to a clean cached leaf and, in the next cycle, a miss in its set; and a miss in the
       next cycle followed by a WRITE to the leaf whose way it takes. Two sets each.
     - A later READ sees the increment, and the leaf is written again and evicted, so its
       writeback must carry both increments.
   * - buffered victim
     - A miss whose only victim is a dirty leaf V, then a WRITE to V after 0, 1 or 2 idle cycles,
       a second WRITE to the same line directly behind it, and a READ of another line of V.
     - Answers in order with every increment. A FETCH of V before its writeback returns the old
       image and shows as a wrong counter.
   * - two buffered leaves
     - Two dirty leaves of slice 0 evicted together. Their level-1 parents in slice 1 were pushed
       out of the one set they share, and that set holds dirty leaves in both leaf ways.
     - Both writebacks arrive, with the usual MAC and counter checks.
   * - second leaf buffer
     - Two dirty leaves of slice 2 in set 52, whose level-1 parents are homed in slices 1 and 3,
       are evicted by two READ misses in consecutive cycles, so the second victim takes the second
       leaf buffer while the first is still busy. Both leaves are read again afterwards.
     - Each leaf is written back exactly once under a new counter, and its READ fetches it again
       and verifies it with no alarm.
   * - refilled rows
     - Two leaves with different counters (minor 2 and minor 1 in slot 0) take turns in the rows
       of one set with other leaves between them.
     - Every answer; a macro model that ORs writes gives minor 3.
   * - fill stream writes
     - Write hits to six cached leaves, each followed by a miss in its set, between misses in other
       sets, with FILLs back to back and no delay.
     - Every answer and writeback. The exact timing of a write-back register entry behind FILL
       beats is not visible at the ports, so this case may not reach it.
   * - pad home channel
     - READ and WRITE of leaves at the same line address in channels 0 and 1.
     - Pad requests for both {channel, line} addresses are seen.
   * - crowded set
     - Four leaves of one set whose level-1 parents share that set in the same slice, sent
       together while FILLs are held for 100 cycles. Two sets.
     - All answered.
   * - fill pressure
     - 20 READs to uncached leaves per channel while FILLs are held for 300 cycles, so every
       leaf PVT entry is busy and READs wait in the queue, then 24 more per channel after the
       release.
     - ``req_ready`` stays high throughout, at least 176 FILLs enter after the release and
       every READ is answered within 5,000 cycles.
   * - rebase walk
     - Two level-1 nodes of slice 3 stored with minor 63 for one child each, both children written
       and a third child of the first made dirty. The first child's writeback overflows its parent.
       During the walk the parent is pushed out of its set and fetched again, four children are
       read or written, and the second child is written back, which would overflow the second
       parent.
     - The overflowing writeback uses counter 0x40 (new major, minor 0), the second child's
       writeback waits for the first walk and then uses 0x40 too, every child of both parents
       verifies afterwards, and the first child's next writeback uses 0x41.
   * - level-2 walk
     - A level-2 node of slice 1 stored with minor 63 for one level-1 child. A leaf under that
       child is written back, then the child is pushed out, which overflows the level-2 node.
     - The child's writeback uses counter 0x40. After the walk, leaves under every fifth child
       (homed in all four slices) and under every fourth child from child 2 are read or written.
       A child that the walk did not rebase in its own home fails verification under the new
       counter.

The alarm run has two more directed cases. The first is in the section ``failed child in the walk
buffer``.

.. list-table::
   :header-rows: 1

   * - part
     - stimulus
     - checked
   * - tampered child
     - A level-1 node of slice 1 stored with minor 63 for child 7, whose children are leaves of
       slice 0. Child 2's stored image is tampered with, so that every FILL of it fails, and both
       leaf ways of its set hold dirty leaves, so that the walk fetches it into the walk buffer.
       Child 7's writeback starts the walk. A second level-1 node of slice 1 is stored with minor 63
       for one child, whose writeback would overflow it during the walk.
     - Alarm source {0, 0}. The walk still ends, which the second child's writeback under counter
       0x40 shows. A READ of child 2 afterwards is answered ERROR, and children read under the new
       counter verify.
   * - after the reset
     - A core reset, then the same walk with child 2 intact. The sets of children 0 to 2 hold dirty
       leaves, so children 0 and 1 take the walk buffer in turn and child 2 is asked again in each
       pass meanwhile.
     - No alarm, and READs of children 0 to 2 are answered with their counters, because the reset
       cleared the failed-node register and the walk must rebase child 2.

The second, in the section ``failed level-1 node in the walk buffer``, is the walk buffer case one
level up, for DR21.

.. list-table::
   :header-rows: 1

   * - stimulus
     - checked
   * - Level-2 node 0x6A1 of slice 1 stored with minor 63 for level-1 child 33. In slice 2, set 18
       (the set of child 10) holds dirty leaves in ways 0 and 1 and a dirty level-1 node of
       another parent in way 2, so the walk can only fetch child 10 into the walk buffer. Child
       10's stored image is tampered with. Child 33 is made dirty and pushed out, which overflows
       the level-2 node and starts its walk. Afterwards two READs go to leaves under child 10.
     - Alarm source {2, 0}, child 33 written back under 0x40, the walk ends. Both READs are
       answered ERROR and child 10 is not fetched again, since the failed-node register must
       answer the PREAD.

This case fails on the RTL of commit 844f91d (``level-1 node 20c06a12 that failed in the walk
buffer fetched again (2 FETCHes, expected 1)``), so ``test=alarm`` is a listed miss there. A copy
of that RTL with the change that checks every crossbar request against the failed-node register,
and answers it ERROR, passes all twelve runs.

Six more directed cases run at the end of the latency run.

.. list-table::
   :header-rows: 1

   * - section
     - stimulus
     - checked
   * - requests behind a clean write
     - On each channel a leaf is read, so that it is cached clean, then written, with a WRITE of
       the same line or a READ of another line in the next cycle, on a quiet link.
     - Both answers come 5 cycles after their requests transfer. A second request that is sent
       back to the queue instead comes later.
   * - victim order
     - Two leaves fill both leaf ways of set 10, the first is read again, a leaf of set 12 may be
       hit in between, and a third leaf misses in set 10. Three rounds each on channels 0 and 1.
     - A hit probe finds the leaf that was read last still cached, as pseudo-LRU requires.
   * - large major
     - A leaf stored with major 0x0123_4567_89AB_CDEF (tag mixed in) and minor 63 in slot 9, read
       and probed, then an overflowing WRITE followed by a READ of another slot 0, 1 or 2 idle
       cycles later and one more WRITE. Channels 0 and 2.
     - The COUNTER answers carry the full major, and the request behind the overflow sees the
       new major with minor 0.
   * - level-2 victim order
     - Two dirty leaves of channel 1 take both leaf ways of set 21 in slice 1, which level-2
       fetches may not use. Level-2 nodes A and B of that set are fetched into ways 2 and 3, A is
       read again through a new level-1 child, and a third level-2 node misses in the set.
     - A later read through A sends no second FETCH of A, since pseudo-LRU must replace B.
   * - back-to-back answers
     - Two level-1 nodes of slice 3 with counters that share no bit (major 0x155, minors 0x15,
       and major 0x2AA, minors 0x2A), each the parent of leaves of one channel (0 and 1). Pairs of
       READ misses under the two parents, 0 to 4 cycles apart in both orders, on quiet links and
       with FILLs at once, so that slice 3 answers two PREADs in consecutive cycles and both
       answers are in its answer queue together.
     - Every leaf verifies and is answered. An answer that takes bits of the other parent's
       counter fails verification (pad alarm and ERROR). That both answers share the queue was not
       seen on this case alone: a copy that merges at entry 0 fails the run before it gets here.
   * - leaf-set thrash
     - For N = 3 to 8, after a core reset, N READs to distinct leaves of set 40 + N of slice 2,
       sent at once on channel 2 under level-1 parents that were cached first. FILLs follow their
       FETCHes at once and back to back, the response link is always ready, and pads are taken
       at once and answered 3 to 6 cycles later.
     - Every READ is answered within 20,000 cycles. The cycles to the last answer and the FETCHes
       of each leaf are printed. A group that is not answered is failed and cleared by a core reset.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - from
   * - ``hit_latency_cycles``
     - Cycles from the request transfer to ``chN_rsp_valid`` for a hit on a quiet link, the worst
       over the probes, printed by every run that probes. A probe that finds another response on
       the link or misses does not count.
   * - ``node_hash_cycles``
     - Workload run, READ phase. Each channel keeps 16 READ misses outstanding, every one to a new
       leaf (sets 0 to 31) under one of eight level-1 parents that were cached first and sit in
       sets 32 to 63, where no leaf fill can evict them. READs go ahead of waiting FILLs, and a
       FILL follows its FETCH at once and back to back. The 1,000-cycle window opens once every
       channel has had 64 answers, so every miss in it evicts a clean leaf and every FILL in it is
       one node hashed. The figure is the window length divided by the FILLs completed in it, for
       the worst slice. The bench fails the run if a FILL was due while its link was idle in the
       window, because the figure would then count the bench's gaps.
   * - ``read_miss_cycles_per_node``
     - Workload run, READ miss rate case. The window length divided by the nodes hashed in it
       (FILLs completed plus eviction writebacks on the slice's channel), for the worst slice and
       the worst of the four draws. Every draw above 17.86 fails the run.
   * - ``workload_cycles_per_node``
     - Workload run, WRITE phase. Over a 3,000-cycle window in steady state, the window length
       divided by the nodes the slice hashed (FILLs completed plus eviction writebacks on its
       channel), for the worst slice. It includes the waits on ordering queries and level-1 ways.
   * - ``conflict_latency_cycles``
     - Latency run. ``pmu_ord_answer`` cycle minus ``pmu_ord_query`` cycle plus one, for an
       eviction without contention.
   * - ``mesh_latency_cycles``
     - Every run. The delay at which ``mesh_out`` matches ``mesh_in``, printed only when no mesh
       check failed and at least 20 words were carried.

Hash rate
---------

The READ phase of the workload run on the RTL of commit 844f91d gives, per slice:

.. list-table::
   :header-rows: 1

   * - slice
     - FILLs in the 1,000-cycle window
     - cycles per node
   * - 0
     - 61
     - 16.39
   * - 1
     - 63
     - 15.87
   * - 2
     - 60
     - 16.67
   * - 3
     - 58
     - 17.24

So ``node_hash_cycles`` is 17.24 against at most 8, a miss. The bench kept 15 or 16 READs
outstanding on every channel and never held a FILL in the window. A trace of the run shows why
the slice does not keep its hash unit busy. Channel 0 carried 61 FILLs and 58 READs in the window,
so its link was about half busy. Counting a FETCH as outstanding until its FILL's last beat, the
channels had none outstanding in 468 to 516 of the 1,000 cycles and never more than five, while
16 READs waited. We read this as the lookup pipeline's stall rule at work. L2 holds in every cycle in which a
FILL beat or the hash takes a data macro, so the miss lookup, the PREAD that the slice serves and
the verification completion of one node wait while another node's FILL lands. This reading was
not tested further.

The check was seen to fail on a bad input. With ``+hash_gap=200`` the bench holds every FILL for
200 cycles in the middle of the window, and the run ends ``BENCH FAIL 4 errors`` with
``hash rate window: channel 0 link idle with a FILL due in 198 cycles`` (178, 195 and 184 on
channels 1 to 3). Its figure rises to 19.61.

READ miss rate
--------------

The case holds the slice to the README's hash rate of 17.86 cycles per node with READ misses, so
that a change which costs READ-miss throughput fails the bench. Each channel keeps 16 READs
outstanding and cycles over 186 leaves. These are the leaves under three level-1 parents homed in
slice c + 1 in set 16c + 15, whose level-2 parents share set 62 of slice c. Leaf sets 62 and
16(c - 1) + 15 are left out, so no leaf takes a parent's way and the parents stay cached. The
three leaves of each remaining set share its two leaf ways, so every READ misses and evicts a
clean leaf. Every FILL follows its FETCH by one cycle and every pad its request by one, and the
response and pad links are always ready.

The 20,000-cycle window opens once every channel has sent two passes over its leaves (372 READs).
The figure counts FILLs and eviction WRITEBACKs, and with clean victims there are no WRITEBACKs.
As in the READ phase, a FILL due while its link is idle fails the run. Tree base and key are drawn
four times from a generator of their own on the run's seed, so that the same draws are used on
any RTL. The case takes about 109,000 of the run's 119,000 cycles, and the whole run about 9
seconds.

The bench's draws give one figure on every RTL measured, 17.68 in each of the 28 draws of seeds 1
to 7 on 4eff532 and on e87bb07, so the run holds one traffic pattern rather than four. The figure
still depends on the draw: on the RTL of ee486fc, the same case at the block's ports with 20 draws
of tree base, key and the traffic before the window read 17.50 to 17.78 cycles per node in the
worst slice (run outside this bench and not repeated here). The figure of record is therefore
the worst seen over draws, 17.5 to 17.8. Per slice, for the bench's draws:

.. list-table::
   :header-rows: 1

   * - RTL
     - slice 0
     - slice 1
     - slice 2
     - slice 3
     - figure
   * - 208662d (keep bit cleared by a tag write)
     - 17.83
     - 18.23
     - 18.07
     - 17.87
     - 18.23, fails
   * - 78044e6 (clear slots, DR54)
     - 17.67
     - 17.68
     - 17.64
     - 17.61
     - 17.68
   * - parent of bd5d88e (before DR46)
     - 17.67
     - 17.54
     - 17.62
     - 17.48
     - 17.67

Each row is the workload run (seed 1) of the bench of commit 0a12d9e on that RTL. The bench of
4282708, whose draws came from the run's main generator, gave the first row's figures as well.

Leaf-set thrash
---------------

The specification gives no bound on the time to answer a miss or on the FETCHes that one READ may
cause. The interface bounds only the hit (Rules for the block). Every READ must still be answered,
because a request is outstanding until its COUNTER response and the controller keeps at most 16
(interface, Rules for the controller), and the pipeline model checks that every request is
eventually answered (Model results, Pipeline model). The case therefore checks only completion.
The 20,000 cycles are the bench's own limit, the default wait of its helpers for answers.

The latency run (seed 1) on the RTL of commit a570609 gives:

.. list-table::
   :header-rows: 1

   * - READs
     - answered
     - cycles to the last answer
     - leaf FETCHes
     - per leaf, in the order sent
   * - 3
     - 3
     - 85
     - 3
     - 1 1 1
   * - 4
     - 4
     - 93
     - 4
     - 1 1 1 1
   * - 5
     - 5
     - 246
     - 11
     - 1 3 3 2 2
   * - 6
     - 0
     - none in 20,000
     - 1,082
     - 361 359 180 1 180 1
   * - 7
     - 0
     - none in 20,000
     - 1,082
     - 361 359 180 2 180 0 0
   * - 8
     - 0
     - none in 20,000
     - 1,082
     - 361 359 180 2 180 0 0 0

The run ends ``BENCH FAIL 3 errors``, with ``leaf-set thrash: 6 of 6 READs to set 46 of slice 2
unanswered after 20000 cycles, 1082 leaf FETCHes`` and the same lines for 7 and 8. Seeds 2 to 7
give the same figures, except 145 cycles and 6 FETCHes (1 1 2 2) for four READs with seed 2. In
a trial form of the case that ran 150,000 cycles, six READs were still unanswered after 2,703
FETCHes of one leaf. With the run's usual partner timing (FILLs up to 12 cycles late, the response
link ready 85% of the time) and no reset between the groups, every group was answered within 357
cycles, with at most 3 FETCHes of a leaf. The timing of the partners therefore decides whether
the cycle breaks, and prompt partners keep it going.

A monitor bound into slice 2's tag pipeline (kept in the build folder, not in the bench) shows
the cycle with six READs. Leaves 0 to 5 are named in the order sent, and queue entry k holds
the READ of leaf k. Every line is the update stage (L4).

.. list-table::
   :header-rows: 1

   * - cycle
     - operation
     - outcome
   * - 14096
     - verification completion of leaf 0 (PVT entry 0)
     - way valid, entry 0's waiter woken
   * - 14100
     - READ of leaf 1 (entry 1)
     - misses and takes leaf 0's way as a clean victim
   * - 14101
     - READ of leaf 0 (entry 0)
     - squashed behind the tag write, back to the queue
   * - 14104
     - verification completion of leaf 3 (PVT entry 1)
     - way valid
   * - 14106
     - READ of leaf 0 (entry 0)
     - misses and takes leaf 3's way

Leaf 1's READ had found no way at cycle 14065, was woken by the completion of leaf 4 two cycles
later and was still waiting for its replay, which left the queue in the cycle after leaf 0's
completion. Leaf 0's READ is older but became ready only with that completion, and the queue's
replay choice, made from a register, sent it one cycle later. The
same pattern repeats at every completion, so the two leaf ways keep changing hands and no READ
finds its leaf valid. We read this as a younger request passing an older one whose wait cleared
later. The plan returns waiting entries oldest first (Request and INIT queues), but it does not
say what a miss without an eligible way waits for, so it does not order the two either.

The request queue now holds its replay for the cycle after each verification completion
(commit 1e16cfe, record r40), so that the oldest woken request is chosen first. On that RTL the
latency run (seed 1) answers every group with exactly one FETCH per leaf:

.. list-table::
   :header-rows: 1

   * - READs
     - answered
     - cycles to the last answer
     - leaf FETCHes
   * - 3
     - 3
     - 85
     - 3
   * - 4
     - 4
     - 93
     - 4
   * - 5
     - 5
     - 125
     - 5
   * - 6
     - 6
     - 133
     - 6
   * - 7
     - 7
     - 165
     - 7
   * - 8
     - 8
     - 173
     - 8

All twelve runs pass. ``workload_cycles_per_node`` is 15.96 and ``node_hash_cycles`` 17.86,
against 16.30 and 17.24 before the change. Two narrower forms were tried and are not in the RTL
(record r40). One made the replay choice see the entries that the completion wakes, and the other
held the replay only after a completion that woke an entry. Both answered every thrash group, but
``test=config`` failed its pinned walk case with both.

The reference model (``model/ite_model.py``) holds the counters only, with no cache, ways or
timing, so it cannot run this stimulus. For these READs it gives major 0 and minor 0, which the
bench expects. The pipeline model has one set of two ways, three leaves, one PVT entry and two
outstanding requests, so at most one leaf is pending and the cycle above, which needs two pending
leaves and a third request, lies outside it. In that model a miss without a way waits for the PVT
entry, which the verification frees together with the waiter's entry, and the oldest request whose
wait is over goes first. This was read and not run with larger sizes, and its liveness property
(a state with no request in flight can be reached) would not exclude a cycle that some timing
keeps going.

Cases at the ports after the RTL freeze
---------------------------------------

Ten directed cases test defects that were found at the ports after the RTL freeze (DR46 to
DR49), and each failed on the RTL before its mend. Four more were added for mutants that had
survived the bench (updates and reads, pad link round-robin, fill hash rate, keep-bit clears in
partner sets), and each was seen to
fail on a hand-made copy of the RTL with its mutant. For them the controller model can fix every FILL at
30 cycles after its FETCH (``fill_delay_min``), hold a channel's response link (``rsp_hold``) or
keep one FETCH at its head (``rsp_hold_fetch``), keep back the FILLs of one fetch id until the case
sends them (``fill_keep_fetch``), and send FILL beats under an id with no FETCH out
(``stray``). The engine model can hold ``pad_req_ready`` low (``pad_hold``) and send one response
with a chosen id (``pad_inject``). Runs that do not use them keep their stimulus and cycle counts.

.. list-table::
   :header-rows: 1

   * - run, section
     - stimulus
     - checked
   * - ``evict``, crowded parent set
     - Fixed latencies. In four consecutive cycles each channel reads a leaf whose level-1 parent
       lies in one set of one slice (16 READs, then the same with 8).
     - Every READ is answered within 5,000 cycles, and no level-1 parent is fetched more than
       twice.
   * - ``evict``, starved parent update
     - A dirty leaf X whose leaf, parent and grandparent share one set of its home, then 12 READs
       kept outstanding on X's channel and 6 on each other channel to leaves whose parents share
       that set, then a READ of X.
     - X's READ is answered within 20,000 cycles, with X's counters.
   * - ``evict``, updates and reads
     - Fixed latencies. 16 dirty leaves whose level-1 parents lie in one set of slice 1 are pushed
       out together, so that 16 PUPDs find their parents missing, while channel 3 reads four
       leaves under new parents of that set.
     - The last of the four READs is answered within 2,450 cycles (2,329 on 4eff532 and 1,926
       on e87bb07). The bound is set between the RTL of 4eff532 and the two mutants of the turn
       order that it catches (2,571 and 2,987 cycles), since the specification gives no bound
       here.
   * - ``evict``, keep-bit clears in partner sets
     - Channel 3 reads two new leaves at a time in sets 16 to 31 and in the set 32 above each,
       behind a stream of 144 hits to sets 2 to 7, in two rounds for both leaf ways. New requests
       go ahead of waiting ones, so the four first hits follow one another when the stream ends.
       Every other group starts with an upper leaf, so that a lower leaf's clear also takes the
       second slot. Two newer leaves are then read in each of sets 48 to 63, and the earlier
       leaves of those sets again.
     - Each earlier leaf of sets 48 to 63 is fetched again. Survivor 2 of the CI run on ee486fc
       leaves bit 5 of the set out of one slot's compare. Hand-made copies of the RTL with it in
       slot 0 or in slot 1 fail the case (8 and 7 leaves stay cached, and READs are never
       answered). The first form of the case, without the reversed groups, caught only the copy
       with slot 0, and the CI run of 7970136 kept the survivor.
   * - ``alarm``, parent update answered ERROR
     - A leaf written three times, a node parity fault injected on the parent's slice, then
       evictions that make the leaf's PUPD meet it.
     - The leaf is written back, and its next READ gives minor 3.
   * - ``alarm``, victim copy with a parity error
     - A dirty leaf that is the next victim of its set, a node parity fault on its channel, then a
       READ that evicts it.
     - The leaf is not written back from the faulty copy, and its next READ is answered ERROR.
   * - ``alarm``, tampered child in a free way
     - A walk whose child is bad in memory and whose set has a free way.
     - The walk ends, and the other children are written back under the new major.
   * - ``alarm``, child refetched in the walk buffer
     - A walk whose child's one FILL is tampered while it sits in the walk buffer, memory good.
     - The child is rewritten under the new major, and its READ is answered OK.
   * - ``alarm``, dropped child of a refetched parent
     - A leaf written three times, whose level-1 parent in another slice fails verification on one
       tampered FILL (memory good). The leaf's PUPD is refused twice. Other level-1 fills then
       take the parent's way, and the leaf is read.
     - The leaf is written back only with word 7 zero, and its READ is answered ERROR.
   * - ``alarm``, walk buffer FILL owed after a failed parent read
     - A walk in slice 1 whose children 0, 1 and 2 on channel 0 lie in sets of dirty leaves, so
       that each takes the walk buffer in turn. All FILLs are held from the READs that start the
       walk until child 0's walk buffer FETCH. Child 0's FILL is kept back until the other
       children have been fetched, then the FILL of the next child in the walk buffer while node
       parity faults are injected in slice 1.
     - No second FETCH under id 32 while that FILL is owed (250 cycles). After it, the other two
       children are written back under major 1 and read OK, and the failed child's READ is
       answered ERROR.
   * - ``alarm``, parity faults on a good parent's loads
     - Leaf X of channel 2 written three times, its level-1 parent cached in slice 1. Four READs
       evict X, and from the same cycle 60 CFG packets arm node parity faults in slice 1, each
       sent once the one before is applied. Then two READs of one leaf of channel 1 and a READ of
       X.
     - X is written back, and its READ gives minor 3 or ERROR. The two READs of channel 1 may be
       answered ERROR, because one fault can still be armed.
   * - ``alarm``, dropped child after a later failure in its parent's slice
     - Dirty leaves X and Y of channel 1 whose level-1 parents P and Q are homed in slice 2 and
       not cached. One FILL of P fails under X's eviction, then one of Q under Y's (memory good).
       Other level-1 fills then take P's way, and X and Y are read.
     - Both READs are answered ERROR.
   * - ``config``, pad response and FILLs for ids not pending
     - A pad response for an id whose request waits in the top, FILLs for ids 0 to 12 while a
       channel's response link is held, and a FILL under the walk buffer's id before its FETCH
       transfers.
     - No alarm, and every READ is answered OK.
   * - ``config``, fetch id of a failed leaf
     - A failed level-1 node, a READ below it whose FILL is held, then a WRITE of another leaf,
       then the held FILL and the new one 60 cycles later.
     - No FETCH reuses an id whose FILL is owed, and the WRITE is answered OK with minor 1.
   * - ``config``, pad link round-robin
     - The pad link is held while slice 2 fills the link queue and slices 0 and 1 fill their own
       queues in the top, then released.
     - The first six pad requests come from slices 2, 2, 0, then 1, as the round-robin over the
       source queues gives.
   * - ``config``, fill hash rate
     - 24 leaf misses on channel 1 under four cached parents, with the link partners at full
       speed.
     - The last answer comes within 24 x 18 + 40 = 472 cycles of the first FETCH, from the
       slice's measured hash rate (17.86 cycles per node) and one miss latency; the present RTL
       takes 362.

The owed walk FILL case covers the walk buffer's part of DR49. The second child in the walk buffer
must fail before its FILL, and a leaf in the walk buffer gives up only when its second parent read
is answered ERROR as well, a few cycles after the first. We therefore arm a node parity fault in
slice 1 every few cycles, from child 0's pad request under the new major until the next child has
held the walk buffer for 150 cycles. That pad request follows child 0's PUPD, the last node load in
slice 1 that the walk needs, so the faults meet only the next child's parent reads. Which of
children 1 and 2 comes next depends on where the walk's pass stands when child 0 leaves, so the
case accepts either. In the alarm run it is child 1, and run alone with seeds 1 to 40 it was child
2 three times.

The case first evicted the overflowing leaf with the eviction helper, whose FILLs could reach slice
0 while the walk's first pass asked for children 0 to 2. Slice 0 then answered those REBASEs RETRY,
since a FILL beat took its pipeline head, and another child took the walk buffer first. The alarm
run failed in this way with seeds 3, 9, 14 and 15 on the RTL of 208662d, and with seed 1 once the
DR52 change had moved the timing of the earlier walks. The leaf is now evicted by two READs in its
set while every FILL is held, until the walk buffer's FETCH of child 0 is seen. With that, the
alarm run passed with seeds 1 to 16 both on the RTL of 208662d and on 3eb09a5, and child 1 was the
next child with every seed on 3eb09a5. Since DR52 the walk buffer sends no ordering query, so a
verified child shows at the ports only with its pad request, about 30 cycles after its last FILL
beat. This case and the child refetched in the walk buffer therefore wait for 64 quiet cycles,
not 24, before they look for the children's writebacks. With 24, the alarm run failed on 3eb09a5
with seeds 2 to 6, 8 and 9, each time a few cycles before the writeback came.

On the RTL of 15e977b, the parent of the mend, the walk buffer sent child 2's FETCH under id 32
only 24 cycles after child 1's and took child 1's late FILL as child 2's data, so child 2 was not
written back under major 1 and its READ was answered ERROR. The alarm run stops at its eighth error
in earlier sections there, so the case was run alone from a copy of the bench. A copy of the
present RTL with ``walk_held`` and ``buffer_released`` set back to ``walk_busy`` and
``buffer_free`` fails the alarm run in this case only, and passes ``config``, ``evict`` and
``overflow``. Run alone with seeds 1 to 40, both copies failed the case with every seed. The case
adds about 2,000 cycles to the alarm run. The same copy of 3eb09a5 fails the alarm run with seeds
1 to 8, first with ``ch0 FETCH id 32 already outstanding`` in this case.

Buffered walk parent
--------------------

Two cases at the end of the overflow run follow DR52. Both use fixed latencies (FILL 1 to 6 cycles
after its FETCH, pad 1 to 6 cycles after its request, response links always ready) and start from
a core reset. Leaf X of channel 2 (page 0x16A595, leaf set 21), its level-1
parent Q and its level-2 parent Z all live in slice 2. Q is stored with minor 63 for X and Z with
minor 63 for Q, which stands for 63 writebacks of each. Then two new leaves are written in every
other leaf set of channel 2, so that both leaf ways of each set hold dirty leaves, and X is written
and pushed out. X's writeback under counter 0x40 starts Q's walk, and every child must take the
walk buffer.

.. list-table::
   :header-rows: 1

   * - section
     - stimulus
     - checked
   * - buffered walk parent
     - Once the walk buffer has fetched its third child, one READ on each other channel of a leaf
       whose level-1 parent lies in Q's set of slice 2, which pushes Q into the level-1 buffer.
       300 cycles later a READ of slot 1 of X.
     - The READ of X is answered within 20,000 cycles with X's counters, Q is written back under
       0x40, and READs and WRITEs of every ninth child of Q verify afterwards.
   * - buffered walk parent, evicted child
     - The first FILL of the walk buffer is kept back, so that every other child stays open. Q is
       pushed out as above, then child U (leaf set 40) is read and written, and two more READs in U's
       set push U into a leaf buffer. 300 cycles later the kept FILL is sent.
     - U is written back within 20,000 cycles under major 1, and U and every eleventh child of Q
       verify afterwards.

On the RTL of 208662d with the bench of 1207a5b the overflow run ends ``BENCH FAIL 2 errors``:

.. code-block:: text

   buffered walk parent: READ of X open after 20000 cycles, 3 children fetched, Q written back 0 times
   CHECK FAIL cycle 45070 (50117.840 ns): buffered walk parent: READ of leaf 25a96541 not answered within 20000 cycles
   buffered walk parent, evicted child: U not written back after 20000 cycles, Q written back 0 times
   CHECK FAIL cycle 68488 (76158.656 ns): buffered walk parent: leaf 2096a5a8 not written back within 20000 cycles

The first case alone failed in the same way on commit dee79ad, where it was added, and a core
reset ends each failed case. Q's PUPD to Z is answered RETRY because Q's own walk runs in slice 2.
The walk buffer's ordering query for Q conflicts with Q's buffer and with X's PVT entry, whose
PREAD of Q is answered RETRY while Q is buffered, so the walk stops after three children. In the
second case U's ordering query conflicts with Q's buffer in the same way, and the walk's REBASE
of U is answered RETRY while U is buffered.

On commit 3eb09a5 the run ends ``BENCH PASS``:

.. list-table::
   :header-rows: 1

   * - case
     - before (dee79ad, 1207a5b)
     - after (3eb09a5)
   * - buffered walk parent
     - READ of X open after 20,000 cycles, 3 children fetched, Q not written back
     - READ of X answered after 5,242 cycles, 63 children fetched, Q written back once
   * - buffered walk parent, evicted child
     - U not written back after 20,000 cycles
     - U written back 5,466 cycles after the kept FILL was sent
   * - overflow run
     - ``BENCH FAIL 2 errors``, 68,697 cycles
     - ``BENCH PASS``, 39,411 cycles

Seeds 1 to 4 give the same outcome on both RTLs, with the READ of X answered after 5,125 to 5,301
cycles and U written back after 5,425 to 5,596 on 3eb09a5. Copies of 3eb09a5 without the PUPD answer from the rebase unit, or with the
walk buffer's ordering query put back, fail both cases. A copy without the OK answer to a REBASE of
a child in an eviction buffer fails only the second. The second case rests on U being pushed out
between two REBASEs of U, about 130 cycles apart, since a REBASE that finds U cached sets it dirty
and closes its slot. The bench cannot see which happened, so only those copies show that the case
reaches the loop.

Starved level turn
------------------

Each of levels 1 and 2 in a slice has one turn for a PREAD or PUPD refused for want of a way, and
while it is held no other crossbar lookup of that set may take a way of the holder's level. The two
cases of ``test=turn`` load one level-1 set of slice 0 from every slice, so that refused requests
from all of them meet at that turn and the crossbar round-robin decides when the holder's repeats
reach slice 0. Every request goes to a random slot of a new leaf on a page p with p[13:8] = S,
p[7:6] = 0 and the other bits random. The tree base (0x0800000) has its low six bits zero, so the
leaf's level-1 parent is homed in slice 0 and falls in set S. Pads come 1 to 30 cycles after their
request, and every response link is ready in 90% of cycles.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
   * - A
     - 1,200 READs, with 24 issued per channel at any time. FILLs come 20 to 40 cycles after their
       FETCH.
   * - B
     - 1,500 requests, 30% of them WRITEs, with 30 issued per channel. The parents lie in one set,
       or alternate between two sets in half the draws. FILLs come 1 to 5, 20 to 60 or 100 to 400
       cycles after their FETCH, one range per draw.

The controller still keeps at most 16 requests outstanding on a link, so the rest wait in its
queue. Every answer is checked against the reference as in the other runs. The specification gives
no latency bound here, so a case fails when a request is not answered within 200,000 cycles of its
transfer, and it ends at that request. Each case draws from its own random stream, so case B does
not depend on how case A ended.

On the RTL of commit 4eff532 we ran seeds 1 to 12. The cases that pass waited at most 81,892
cycles for one answer (seed 1, case B), and case A at most 20,015 (seed 8).

.. list-table::
   :header-rows: 1

   * - seed
     - case A
     - case B draw
     - case B
   * - 1
     - pass
     - sets 58 and 10, FILLs 100 to 400
     - pass
   * - 2
     - pass
     - sets 15 and 32, FILLs 20 to 60
     - ch0 WRITE tag 0 taken at cycle 108,384
   * - 3
     - pass
     - set 27, FILLs 20 to 60
     - pass
   * - 4
     - pass
     - set 1, FILLs 20 to 60
     - ch0 READ tag 18 taken at cycle 92,011
   * - 5
     - ch1 READ tag 45 taken at cycle 296
     - set 19, FILLs 100 to 400
     - ch0 READ tag 4 taken at cycle 425,321
   * - 6
     - pass
     - set 0, FILLs 20 to 60
     - ch2 READ tag 15 taken at cycle 88,176
   * - 7
     - ch3 READ tag 28 taken at cycle 298
     - sets 29 and 57, FILLs 100 to 400
     - pass
   * - 8
     - pass
     - set 4, FILLs 1 to 5
     - ch0 WRITE tag 50 taken at cycle 94,580
   * - 9
     - pass
     - sets 59 and 34, FILLs 1 to 5
     - pass
   * - 10
     - pass
     - set 43, FILLs 1 to 5
     - pass
   * - 11
     - ch1 READ tag 10 taken at cycle 302
     - set 1, FILLs 20 to 60
     - ch1 READ tag 16 taken at cycle 200,505
   * - 12
     - pass
     - set 33, FILLs 100 to 400
     - ch3 READ tag 5 taken at cycle 251,936

A failing cell names the first request that was not answered, by the bench's cycle count. Case A
fails in 3 of 12 draws, each time on one of the first READs after the bring-up, and case B in 7 of
12. The evict run ends with draw 11, which fails both cases on 4eff532 (52 s). With
``+test=turn +seed=11`` it ends:

.. code-block:: text

   CHECK FAIL cycle 200303 (222736.936 ns): turn case A: ch1 READ tag 10 line 66388a6 taken at cycle 302 not answered within 200000 cycles
   CHECK FAIL cycle 400506 (445362.672 ns): turn case B: ch1 READ tag 16 line 2004a22 taken at cycle 200505 not answered within 200000 cycles
   BENCH FAIL 2 errors

On the RTL of e87bb07 (the crossbar's record of lost requests, DR56) both cases pass with every
seed from 1 to 12. The longest wait for one answer was 55,941 cycles in case A (seed 11) and
121,389 in case B (seed 4, two sets, FILLs 100 to 400), where that case took 719,000 cycles and the
run 153 s. At the end of the evict run, draw 11 waited at most 31,250 cycles in case A and 59,614
in case B, and the whole run took 94 s. On 4eff532 the same run fails both cases and the crossbar
input case (``BENCH FAIL 4 errors``, 80 s).

Survivors of the CI run on commit a508f65
-----------------------------------------

The CI run on a clean clone of commit a508f65 left four survivors of the top's draw over all modules
(8, 13, 16 and 20) and two of the slice's (23 and 31). The draw mutates cells of the Yosys netlist,
so each survivor was read in the run's mutated netlist and not in the RTL. The two new cases were
checked against that netlist, built again with this bench in the build folder and selected with
``+signoff_mutant=N`` (150 selects none).

.. list-table::
   :header-rows: 1

   * - mutant
     - change in the netlist
     - finding
   * - top 8
     - ``hash_busy`` of PVT entry 3 in slice 1 is not set when the entry's hash job is taken
     - Caught by the PVT entry reuse case.
   * - top 13
     - entry 4 of slice 3's answer queue takes the OR of itself and entry 5 on every pop
     - Not reached. Slice 3's queue must count 6 at a pop.
   * - top 16
     - bit 8 of the rebase walk's ``req_index`` is set in every cycle without a send
     - Equivalent at the ports.
   * - top 20
     - bit 1 of the next value of slice 0's REBASE count is 0
     - Caught by the slice 0 walks in a row case.
   * - slice 23
     - ``decide_ahead_walk`` ignores ``p4_act``
     - Changes only when a miss is served. No port rule bounds it.
   * - slice 31
     - bit 2 of ``p3_kind`` is 0 in the ``K_XI`` compare of ``decide_lookup``
     - Equivalent at the ports.

Both cases run at the end of ``test=latency``. On the mutated netlist, each fails its run with its
own mutant (seed 1) and passes without one.

PVT entry reuse
   With mutant 8, a hash job stays on offer after it is taken, so entry 3 is hashed a second time
   when it is the lowest entry ready at the end of its own job. The second result comes at least 8
   cycles after the first. It does harm only when the entry is freed and taken by another miss in
   between, because that miss then takes the late result as the hash of its own FILL. In the case,
   three channel-1 misses under parents that are not cached hold entries 0 to 2 of slice 1, and a
   miss under a cached parent takes entry 3. Once its FILL is in, 12 misses follow, whose FILLs are
   held for 40 cycles. Their lookups hold back the hash reads, and one of them takes entry 3 when it
   is freed. Three rounds start the stream 2, 3 and 4 cycles after the FILL. Every READ must be
   answered OK with no alarm. The mutant raises the alarm (source {1, 0}) and answers one READ of
   every round ERROR. The case takes 1,791 cycles.

Slice 0 walks in a row
   With mutant 20, the REBASE count takes only the values 0 and 1. A walk then keeps more than four
   REBASEs in flight, drops answers that come while the count is 0 and asks those slots again in a
   later pass, and it can end while REBASEs are still out. A late OK answer of the first walk then
   marks a slot of the next walk in the same slice as done, and that child keeps its old counter in
   memory. In the case, a level-1 parent homed in slice 0 overflows, and three more level-1 parents
   of slice 0 (children on channels 0, 2 and 3) each have a dirty child at minor 63. Those children
   are pushed out during the first walk, so their PUPDs are answered RETRY until it ends, and the
   first one after the end starts the second walk. Every child of that parent is then read during
   its walk, and a core reset ends the walks still waiting. The case takes about 2,650 cycles. The
   mutant fails it in seed 1 with the alarm (source {0, 0}) and ERROR for a child of the second
   parent. Whether a late answer meets the second walk depends on the timing, so the case relies on
   the partners' timing of the run. With the latency run's seeds 1 to 5 the mutant was caught in
   four.

Mutant 13 changes a queued answer only when a pop finds entries 4 and 5 filled. A requester takes at
most one answer per cycle, but it only gets answers to its own requests, and a slice sends a PREAD
at most every other cycle. A queue therefore grows only while answers for several requesters meet at
the heads of several queues. Three directed attempts (16 READ misses per channel under parents of
slice 3, the same with the parents spread over all slices, and misses that evict dirty leaves whose
parents are in slice 3), and random traffic whose level-1 and level-2 nodes are all homed in slice
3, reached at most 4 at a pop. None was kept.

Mutant 16 is equivalent because ``req_index`` is read only through the crossbar's source-4 fields,
which reach a destination only with a grant to source 4, and a grant needs ``req_valid``. That flag
is the registered send, so in every cycle in which it is high the index was loaded from the send at
the edge before, where the two netlists agree.

Mutant 31 is equivalent because the compare differs only for ``p3_kind`` 6. ``p3_kind`` is loaded in
every cycle from ``p2_kind`` and that from ``head_kind``, which is always one of the codes 0 to 4,
so the code 6 is gone from the second clock edge after power-up, inside the first core reset.

Mutant 23 lets a lookup that misses directly behind a crossbar request for the same node wait on the
walk buffer when that request did not claim it. A channel request goes back to its queue entry and
is replayed once the walk buffer is free (at once if it is idle), and a crossbar request is answered
RETRY and asked again. Hits are decided ahead of this term, so the hit latency is unchanged. The
answers, counters and FETCHes stay the same, and only the time of the later request changes, which
no port rule bounds.

Answer queue depths
-------------------

``make bench-depths`` runs the twelve runs with a monitor bound into each of the crossbar's queues
(``tb/ite_answer_depth.sv``). The monitor reaches inside the design, so it is not part of the
bench. It reports the largest occupancy, counted as the queue counts it (a popped head stays in
entry 0 for one more cycle), and the pops made while a second entry waited behind the head. On the
RTL of commit 844f91d:

.. list-table::
   :header-rows: 1

   * - run
     - largest occupancy, answer queues of slices 0 to 3
     - pops with a second entry, slice 3
   * - ``test=workload``
     - 3, 5, 3, 2
     - 222
   * - ``test=latency``
     - 3, 2, 2, 2
     - 11
   * - ``test=reset,seed=3``
     - 3, 4, 4, 3
     - 180
   * - ``test=reset,seed=5,...``
     - 3, 4, 6, 3
     - 70
   * - ``test=evict``
     - 5, 5, 4, 3
     - 205
   * - ``test=overflow``
     - 2, 1, 2, 2
     - 47
   * - ``test=alarm``
     - 2, 4, 4, 2
     - 46
   * - ``test=config``
     - 3, 4, 3, 2
     - 166
   * - ``test=random,seed=1``
     - 3, 5, 4, 3
     - 159
   * - ``test=random,seed=2``
     - 2, 2, 2, 2
     - 51
   * - ``test=random,seed=3``
     - 3, 5, 0, 0
     - 0
   * - ``test=random,seed=4``
     - 2, 3, 3, 4
     - 516

No queue went past 6, and slice 3's never past 4. The RETRY queues reached at most 3. Every run
but ``test=random,seed=3`` pops slice 3's queue with a second answer waiting.

Decisions where the specification is silent
-------------------------------------------

* Order after reset. A core reset is followed by CFG of tree base and key index, then INIT, then
  READ and WRITE. The bench reads the INIT rule this way because tree base and key index are
  ignored after the first INIT.
* Reset values of the configuration are not assumed. Every run writes tree base, key index and
  batch size after each core reset.
* Requests to one leaf take effect in the order they were taken, also for different lines, so a
  leaf overflow is seen by every later request to the page.
* Every beat of a COUNTER response carries the same op, tag, address and status. The minor field
  of OVERFLOW beats 1 to 7 is not checked.
* An ERROR response is a single beat with ``last`` high. A request answered ERROR is not counted
  in the reference, so the bench sends only READs to a node it corrupts.
* Node register and hash unit parity alarms answer the READ that caused the node load or the hash
  with ERROR. A pinned store parity error answers the READ whose level-2 verification read the
  pinned node with ERROR.
* The REBASE table has no row for a child that failed verification. The bench takes the rule from
  the failed-node register and from the ERROR answer that the crossbar requests table lists for
  REBASE: the child's next REBASE is answered ERROR and its slot is done, so the walk ends while
  the child stays bad in memory. A walk that fetched a tampered child again in every pass would
  never end, as DR21 found for repeated PREADs.
* ``ch0_req_ready`` is low in the cycle after every CFG beat, also after an ignored one, and must
  be high again within 64 cycles of the beat or of the hash key's arrival.
* Fetch ids of outstanding FETCHes on one channel are distinct, and pad request ids are not reused
  while pending.
* The valid/ready rule for held beats applies to the pad request link too.
* ``mesh_out_data`` follows ``mesh_in_data`` in every cycle, valid or not, and through a mesh
  reset, since the reset clears only the valid flops.
* Contention for the conflict latency means another slice's query or answer within four cycles.
* A slice may query the ordering logic more than once for one eviction, so the bench only requires
  a grant for every eviction writeback, not one writeback for every grant.
* The set of a node is taken as the low six bits of its line address. Only the stimulus of the
  directed cases uses this (conflict leaves chosen to evict a node), and the eviction helper keeps
  reading further leaves of the set until the node's writeback is seen.

What the bench does not check
-----------------------------

* Which requests hit and which miss, apart from the hit probes, and the cache replacement order
  outside the two victim order cases.
* The root MAC and the pinned store contents, which never leave the block. Only the root refresh
  pad requests are seen.
* The exact INIT queue depth. A low ``ready`` is accepted whenever three or more INITs are
  outstanding.
* ``scan_out``, and the scan chains in shift mode. ``scan_en`` is held low while ``scan_in``
  toggles. A shift followed by a core reset would show nothing at the ports, because every tag is
  cleared after the reset, so DR8's macro enables in shift are left to a scan simulation.
* Which fetch id a walk uses for a child that is not cached, apart from the owed walk FILL case,
  which expects id 32 for children whose sets hold only dirty leaves. Elsewhere a walk-buffer fetch
  and an ordinary miss look alike on the link.
* Whether the inner-node eviction cases reach their intended way: the bench evicts a level-1 or
  level-2 node by fetching other nodes of its level into its set.
* The rebase walk's order and the walk's writebacks beyond the MAC and counter rules.
* How long a walk takes. The rebase walk case waits up to 30,000 cycles for the second parent's
  overflow, while ``test=overflow`` expects the blocked writeback within its eviction helper's
  twelve rounds, and ``test=config`` expects the first pinned walk to end within the 20,000 cycles
  that the helper waits for the second pinned node's writeback.
* That a hit is answered in 5 cycles while other traffic is on the link.
* A tampered walk child that the walk fetches as a miss. The walk buffer case fills the child's set
  with dirty leaves, so that only the walk buffer can take it.

Surviving mutants
-----------------

The mutant check of the sign-off runs on commit b05f385 caught 26 of 30 mutants at each level.
The survivors were read against the RTL and the specification. Two are equivalent, three change
only timing or order that no port rule bounds, and one was not reached.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - finding
   * - slice
     - bit 2 of ``p3_kind`` stuck at 0 in the ``K_XI`` compare
     - Equivalent. ``p3_kind`` follows ``head_kind`` through two pipeline registers, and
       ``head_kind`` holds codes 0 to 4 only, so codes 6 and 7 never occur. ``p3_valid`` is held
       low by reset for longer than the two cycles that load a legal code.
   * - slice
     - ``hashed[1]`` set when the hash result and the pad arrive in one cycle
     - Equivalent. In that cycle the entry resolves, and until its next allocation clears
       ``hashed`` every read of it is blocked by ``res_ok``, ``res_fail`` or a cleared ``pad_out``.
   * - slice
     - ``hkey_loaded`` stuck at 0
     - The slice reloads an identical hash key, which only delays the first verification after
       INIT by up to 64 cycles. The specification bounds no miss latency.
   * - slice
     - ``decide_ahead_walk`` ignores ``p4_act``
     - A miss directly behind a crossbar request for the same node goes back to its queue entry
       or is answered RETRY, and is served later with the same result. No port rule bounds it.
   * - top
     - slice 3's answer FIFO merges entries on a pop
     - Reached only with more answers queued than the runs give slice 3 (see survivor 13 below).
   * - top
     - slice 0's ``failed_valid`` toggles every cycle
     - Would change the answer to a retried REBASE after a child fails verification in the walk
       buffer. No case fails a child there.
   * - top
     - pad arbiter order
     - Only the order of pad requests changes. No port rule fixes it.
   * - top
     - slice 0's REBASE count loses 2
     - Some REBASE answers are dropped and asked again in a later pass. Counters are unchanged,
       and the walk takes longer.

The control draw passes at both levels.

Commit e2fd387 took two constant registers out of the top's RTL, and the top's draw changed with
it. The CI run of commit 6781d8d caught 25 of 30 (83.3%, against 85%), and the control draw
passes. The all-modules item is open. Its survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - finding
   * - 16: bit 8 of the rebase walk's request index forced to 1 in cycles without a send
     - Equivalent. The crossbar takes the walk's fields only through a grant, a grant needs
       ``req_valid``, and ``req_valid`` is high only in the cycle after a send, when the index
       holds the sent value. A case added to ``test=config`` (the children of both walked pinned
       nodes are read afterwards) fails on a hand-made mutant that sets the bit on the send itself.
   * - 13: slice 3's answer FIFO holds each entry during a pop as well as shifting it
     - Not reached (see below). The mutant is ``~pop_late`` stuck at 1 in one entry's hold term,
       so that entry e takes the OR of itself and entry e+1 when the queue shifts. Only entries 3
       to 7 survive the runs, and slice 3's queue never holds more than 4.
   * - 19: the pad arbiter's mask bit 1 stuck at 0
     - Only the order of pad requests changes. No port rule fixes it.
   * - 20: slice 0's REBASE count loses 2
     - As above: answers are asked again in a later pass, and counters are unchanged.

The walk buffer case of the alarm run was added for survivor 2. The mutated register takes the
inverse of its next value, so it is not merely never set. It toggles in every cycle from the reset
on and clears when a child fails, and ``failed_node`` keeps its value across a core reset. The case
catches it in its second part: after the reset, child 2's REBASE finds the register set, is
answered ERROR, and the READ of child 2 after the walk fails verification (pad alarm and ERROR in
``test=alarm``). A copy of the RTL with the register toggling in the same way fails the alarm run
in 8 of the 9 seeds 1 to 9, and the listed run uses seed 1. A copy whose register is never set
failed the first part before the second was added, since the walk did not end and child 2 was
fetched 372 times.

The mutant check run on commit c82d18c with this case added caught 26 of 30 in the all-modules draw
(86.7%, against 85%) and passes the control draw. Survivors 13, 16, 19 and 20 remain, with the
findings above.

Survivor 13 was read again. The sign-off report places it at line 47 of
``rtl/ite_top_response_fifo.sv`` (``'~pop_late' stuck at 1, in the logic of
u_crossbar.g_answer[3].u_queue.hold``) and does not say which entry of the unrolled loop it
mutates. A copy of the RTL in the build folder, with one chosen entry e of slice 3's queue merging
in this way, was run for each e on six runs (latency, evict, workload, random seeds 1 and 4, reset
seed 5), with the back-to-back answers case in the latency run:

.. list-table::
   :header-rows: 1

   * - entry
     - runs that fail
   * - 0
     - all six
   * - 1
     - evict, random seeds 1 and 4, reset seed 5
   * - 2
     - random seed 4
   * - 3 to 7
     - none

Entry e merges a waiting answer only when the queue counts at least e + 2 at the pop, and slice 3's
queue reached 4 in the twelve runs (see Answer queue depths), so the survivor is one of entries 3
to 7. Two answers in back-to-back cycles reach entry 0 alone. The back-to-back answers case
therefore does not catch survivor 13, and the mutant check confirms it (below). A copy with every
entry merging fails eleven of the twelve runs, mostly by hanging.

Two attempts to push slice 3's queue deeper did not get past 4 and 2: misses on all four channels
at once with half their parents in slice 3, and a level-1 walk whose 64 children are cached leaves
of slice 3 while channel 0 keeps requester 0 busy. Neither was kept.

The mutant check of the top was run on a copy of this commit with the DR21 change in
``rtl/ite_slice_tag_pipe.sv`` (the present RTL fails ``test=alarm``, and no mutant counts while a
run fails). It ended ``PASS mutants 2 of 2 items passed, 2156 s`` at two jobs: 26 of 30 caught over
all modules (survivors 13, 16, 19 and 20) and 17 of 20 in control (survivors 91, 100 and 101).

With the replay hold of commit 1e16cfe (record r40) the draws changed at both levels. The slice
caught 27 of 30 over all modules (survivors 22, 28 and 31, read above) and 17 of 20 in control
(survivors 97, 106 and 107). The top caught 26 of 30 (survivors 13, 16, 19 and 20, as above) and
16 of 20 in control (survivors 91, 101, 102 and 106). The CI run on commit 057cddc left the same
survivors. Three of them had no case aimed at them, and are read below.

Survivors without a case
~~~~~~~~~~~~~~~~~~~~~~~~

Each of the three was read against the specification and then applied by hand to a copy of the RTL
in the build folder. The top's draw mutates its flattened netlist, so its two mutants were applied
to slice 2 alone. The slice's draw replaces the slice module in the bench, so 107 was applied to
all four slices. The copies were built with the bench of this commit (102 with the bench before
the new case) and are not committed.

.. list-table::
   :header-rows: 1

   * - mutant
     - what the specification fixes
     - finding
   * - top 106: ``valid[b] && pupd_need[b] && backoff[b] == 3'd0`` stuck at 0 in slice 2's
       ``u_evict.pupd_valid``
     - Every dirty victim sends its PUPD and its WRITEBACK and frees its buffer (plan, Dirty
       eviction and parent update). A request to a node in an eviction buffer waits for the
       writeback and then fetches the node again (interface, Meeting requests), and the fetched
       node must verify under the parent's new counter.
     - The mutated netlist of the CI run shows that the stuck term is the one of buffer 4, the
       second leaf buffer, and that ``pupd_idx`` still follows the unmutated terms. Buffer 4's
       update then leaves only when buffer 5 or 6 asks in the same cycle, so on its own the leaf
       stays in the buffer and is never written back. Buffer 4 is taken only while buffer 0 is
       busy, and under load a request from buffer 5 or 6 lets it out, so the twelve runs passed
       with it. The case ``second leaf buffer`` was added for it (Directed cases in the evict
       run). On the copy, ``test=evict`` ends ``BENCH FAIL 8 errors``, first with ``slice 2 leaf
       209a82f4 not written back once after its eviction`` and then ``not fetched again after its
       writeback``, because the READ of the leaf waits on the buffer. With seeds 2 to 6, and with
       the random start that the mutant check uses, the copy fails the same way. On this RTL the
       run passes with all six seeds, and the case takes 205 to 219 cycles from the two misses
       to the last answer.
   * - slice 107: ``replay_wait != 4'd8`` stuck at 1 in the request queue
     - The plan (Lookup pipeline) puts the new channel request ahead of waiting queue entries at
       the pipeline head and gives waiting entries no age. The interface bounds the latency of a
       hit only when no earlier request is in the slice's pipeline or queue (Rules for the block),
       and answers to different tags may leave in any order.
     - The age priority of a replay is the RTL's own addition, and the mutant shortens it to one
       cycle in sixteen. Neither form breaks a rule that is seen at the ports, so no case was
       written. With ``+trace`` the copy changes the order of FETCHes and answers in all twelve
       runs, and all twelve pass. The leaf-set thrash groups give the same answers, cycles and
       FETCHes as on this RTL. A trial copy with the mutant in slice 0 alone failed
       ``test=config`` (``pinned rebase case could not write back level-2 node 10c102a9 in round
       37``) with every request answered, because the eviction helper gives up after its fixed
       rounds of misses. That is the helper's limit and not a port rule, and it is not the
       draw's mutant.
   * - top 102: ``~(fill_head_valid && can_fill)`` stuck at 1 in slice 2's
       ``u_tag_pipe.arrival_turn``
     - Only that every lookup compares against the tags as they stand, with the tag write
       forwarding (plan, Lookup pipeline and Tag write forwarding). The plan sets no rule for the
       tag macro enables.
     - In a cycle in which a FILL beat takes the pipeline head, the mutant also reads the tag
       macros at the set of the waiting request. The FILL then goes through L2 without a
       compare, and every lookup reads the tags again in its own L1 cycle, so the extra read is
       never used. We read it as equivalent at the ports. With ``+trace`` the copy prints the same
       request, response, pad and ordering lines as the real RTL in all twelve runs. This was
       not proved.
