Model results
=============

Two Murphi models check the ordering and replay rules of :doc:`plan`. They are translated with
rumur, compiled with ``cc -O2 -mcx16`` and run on 4 threads by ``make model``, which fails on any
error or on a run past 300 s. Each counterexample below is given as the sequence of events that
leads to it, so that it can be written as a bench test. Node names are the models' own.

Message model
-------------

``model/murphi/messages.m`` models two slices at the smallest size at which their requests
collide:

* a level-2 node (0) held in slice 0, two level-1 nodes (1, 2) both homed in slice 0, and four
  leaves: 3 and 4 under node 1, 5 and 6 under node 2, with 3 to 5 homed in slice 1 and 6 in slice
  0. Node 0 takes no way and is never evicted, because its parent is pinned and its eviction
  always drains (DR14).
* one set per slice with two ways (leaves use way 0, level 1 ways 0 and 1), two PVT entries
  (entry 1 for level 1 only), one eviction buffer for each of levels 0 and 1, and the walk buffer.
* one-bit minors in level-1 nodes, so the second writeback of a child overflows and starts a
  walk. Node 0's minors run to 3. Leaves 3 and 5 start one writeback away from an overflow of
  their parents, and node 1 one writeback away from an overflow of node 0.
* a REBASE for a child that is not cached either fetches it as a miss into a way whose node is
  clean or empty (``REBASE_FETCH``) or takes the walk buffer, and the parent read of a child whose
  slot is not done in a walk is served from the walk's old counters while the parent is not
  cached (``OLD_PREAD``).
* the three rules for a walk parent that is not cached (``WALK_RULES``, plan, Rebase of an inner
  node). A PUPD for an open slot is answered {new major, 0} from the rebase unit and leaves the
  parent unchanged, the walk buffer sends its PUPD without an ordering query, and a REBASE of a
  child whose eviction buffer waits for its ordering query is answered OK.
* two WRITE requests in a run, one READ or WRITE outstanding at a time, READ only for leaves
  that are not cached.

It checks one copy of every node, a writeback counter that is always newer than the node's last
one, no false alarm (a fetched node always verifies against what memory holds), and that memory
always matches the counter its parent gives for every node that is not dirty in a cache or held
in a buffer. Deadlock is checked by rumur's stuttering detection and by a liveness property
(from every state, a state without requests, PVT entries, buffers or walks can be reached).
Four cover properties fail the run unless it reaches a walk parent in the level-1 buffer whose
PUPD would overflow node 0 during the walk, a PUPD answered from the rebase unit, a REBASE
answered OK to a waiting eviction buffer, and a walk of node 0.

The model leaves out the walk of a pinned node (the top uses the same rules), the eviction of a
level-2 node, so the first rule is reached only for a level-1 parent, the root and its refresh,
pads, the hash, parity, INIT, configuration and resets. A crossbar request waits at its
destination until it can be served, which stands for any number of RETRY answers, and the
ordering query, compare and grant are one step. Pseudo-LRU is free: any eligible way can be the
victim, and a walk may take the walk buffer for a child even where the RTL would fetch it as a
miss, which stands for a set whose leaf ways all hold dirty leaves.

Three WRITEs a run, as in the earlier model, take 5,797,509 states and more than the 300 s of
``make model``, because rumur's liveness pass runs on one thread. That run is made by hand on a
copy with ``WRITES`` set to 3. The runs below were made on the model of commit 869ce2c with
``nice -n 15`` on 4 threads, with the machine at a load of about 12. A run marked as a copy
differs from 869ce2c only in the constant or line named. The three-WRITE run was made on
6fd6a82, which lacks only the cover of node 0's walk. The number of states explored before a
counterexample depends on the thread timing, and so does which of the two DR52 forms below is
reported.

.. list-table:: Runs of 869ce2c
   :header-rows: 1

   * - rules
     - result
     - states
     - time
   * - as specified (``make model``)
     - no error, every cover hit
     - 590,210
     - 48 s (liveness included)
   * - as specified, three WRITEs (copy of 6fd6a82)
     - no error, every cover hit
     - 5,797,509
     - 515 s (liveness included)
   * - walk rules left out (``WALK_RULES`` false)
     - deadlock, walk buffer form (leaf buffer form on 6fd6a82, 19,250 states)
     - 4,834
     - under 1 s
   * - first rule left out (copy)
     - deadlock, walk buffer PUPD waits for node 1
     - 21,610
     - 1 s
   * - second rule left out (copy)
     - deadlock, walk buffer form
     - 5,125
     - under 1 s
   * - third rule left out (copy)
     - deadlock, leaf buffer form
     - 17,436
     - under 1 s
   * - walk buffer left out (``WALK_BUFFER`` false)
     - deadlock
     - 12,778
     - 1 s

The earlier model (commit b422a0f) had node 0 pinned in the top, so a level-1 PUPD was always
served, and three WRITEs a run. It could not reach DR52. Its runs:

.. list-table:: Runs of b422a0f
   :header-rows: 1

   * - rules
     - result
     - states
     - time
   * - as specified
     - no error
     - 2,636,697
     - 281 s (liveness included), 239 s again on d9ec920
   * - walk buffer left out (``WALK_BUFFER`` false)
     - deadlock
     - 26,577
     - 1 s
   * - parent kept cached (first version of the model, other leaf homes, no
       limit on outstanding requests)
     - deadlock
     - 63,222
     - 2 s

Walk parent waits on its walk (DR52)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``WALK_RULES`` false the model deadlocks in two ways. The form through a leaf buffer (run
on 6fd6a82):

#. READ leaf 5. Slice 1 fetches leaf 5 into way 0 and slice 0 fetches node 2 into way 0. Both
   verify.
#. WRITE leaf 3. Slice 1 replaces leaf 5 (clean) and slice 0 fetches node 1 into way 1. Leaf 3
   verifies and becomes dirty.
#. WRITE leaf 4. Slice 1 moves leaf 3 into its level-0 buffer and fetches leaf 4, which becomes
   dirty.
#. READ leaf 6. Slice 0 fetches leaf 6 into way 0 in place of node 2 (clean). Leaf 3's PUPD
   overflows node 1, so node 1's walk starts in slice 0 with slot 1 (leaf 4) open, and leaf 3
   gets {1, 0}.
#. Slice 0 fetches node 2 again into way 1 for leaf 6's parent read and moves node 1, dirty since
   the overflow, into the level-1 buffer. Node 1's PUPD would overflow node 0 while node 1's
   walk runs in the same slice, so it is refused. Leaf 3 is written back.
#. READ leaf 3. Slice 1 moves dirty leaf 4 into its level-0 buffer and fetches leaf 3, whose
   parent read waits for node 1 (slot 0 is done, so no old counter applies).
#. Leaf 4's ordering query conflicts with node 1's buffer, and the walk's REBASE of leaf 4 gets
   RETRY because leaf 4 is buffered. Nothing moves.

The form through the walk buffer (copy of 6fd6a82 without the second rule, and the same last
steps in the run of 869ce2c):

#. WRITE leaf 3. Slice 1 fetches leaf 3, slice 0 fetches node 1. Leaf 3 becomes dirty.
#. READ leaf 5. Slice 1 moves leaf 3 into its level-0 buffer and fetches leaf 5. Leaf 3's PUPD
   overflows node 1 and node 1's walk starts.
#. Slice 0 fetches node 2 for leaf 5's parent read and moves node 1 into the level-1 buffer. Node
   1's PUPD would overflow node 0 and is refused. Leaf 3 is written back.
#. READ leaf 4. The walk fetches leaf 4 into slice 1's walk buffer, which verifies it under the
   old counter.
#. The walk buffer's ordering query for node 1 conflicts with node 1's buffer, and READ leaf 4
   waits for the walk buffer. Nothing moves.

The first rule lets the walk buffer's PUPD and leaf 4's PUPD reach the rebase unit while node 1
is buffered, the second removes the walk buffer's query, and the third answers the REBASE of a
buffered leaf 4 at once. Without the first rule the walk buffer's PUPD waits for node 1 to be
cached again, and without the third the leaf-buffer form returns. With all three the walk ends, node 1's PUPD overflows node 0, and node 0's walk runs in
turn.

Walk parent kept cached (DR22)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This and the next sequence come from the earlier model. Homes in that run: nodes 1, 2 and leaf 3 in slice 0, leaves 4 to 6 in slice 1. Leaf 5 starts
with minor 1 in node 2.

#. WRITE leaf 3, WRITE leaf 5 and READ leaf 4 are taken.
#. Slice 0 fetches leaf 3 into way 0 (PREAD of node 1 outstanding). Slice 1 fetches leaf 5 into
   way 0. Slice 0 fetches node 2 into way 1, which verifies (PREAD of the pinned node).
#. Leaf 5 verifies and the WRITE makes it dirty. READ leaf 5 follows.
#. Slice 1 fetches leaf 4 into way 0. Leaf 5 moves to the level-0 buffer, is granted, and its
   PUPD overflows node 2. Node 2's walk starts and node 2 must stay in way 1.
#. Leaf 3 (slice 0, way 0) and leaf 4 (slice 1, way 0) both wait for node 1. Node 1 needs way 0 or
   1 of slice 0: way 0 is pending and way 1 holds the walk parent. The walk needs leaf 6 in slice
   1, whose only leaf way is pending on node 1. Nothing moves.

At full size the same cycle needs two level-1 nodes of one slice in one set, the walk parent in
way 2 and ways 0 and 1 pending on the other node. The fix is to let the walk parent be evicted:
its old counters are kept in the rebase unit by parent id.

One walk per slice without a walk buffer (DR23)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Leaf 3 starts with minor 1 in node 1 and leaf 5 with minor 1 in node 2.

#. READ leaf 4 (slice 1). Slice 0 fetches node 1, slice 1 fetches leaf 4, both verify.
#. READ leaf 5. Slice 1 replaces leaf 4 (clean), slice 0 fetches node 2. Both verify.
#. WRITE leaf 3. Slice 1 replaces leaf 5, leaf 3 verifies and becomes dirty.
#. WRITE leaf 5. Slice 1 moves leaf 3 into its level-0 buffer, fetches leaf 5, which becomes
   dirty.
#. WRITE leaf 3 waits for the buffer. Leaf 3's PUPD overflows node 1, node 1's walk starts in
   slice 0, and leaf 3 is written back under {1, 0}.
#. Leaf 3 is fetched again (slice 1 moves dirty leaf 5 into the level-0 buffer) and written.
#. READ leaf 4 waits: way 0 holds dirty leaf 3 and the level-0 buffer is busy.
#. Leaf 5's PUPD would overflow node 2 while node 1's walk runs in slice 0, so it gets RETRY.
   The walk needs REBASE of leaf 4, which cannot be fetched. Nothing moves.

The walk buffer lets the walk fetch leaf 4 without a way or a buffer of slice 1, so node 1's walk
ends and leaf 5's PUPD is served.

Pipeline model
--------------

``model/murphi/pipeline.m`` models one slice cycle by cycle: one set of two ways, three leaves,
one PVT entry, one eviction buffer, the tag macros and the tag write register, one data word per
row with the write-back and written registers, stages L1 to L4, and a request queue of two entries
(the controller's limit at this size). Each rule is one clock cycle with a choice of inputs: no
request, a READ or a WRITE of any leaf, a FILL of the pending node, the end of its verification,
and the writeback of the buffer. Only the stalls and bypasses of the specification are modelled.

It checks that every READ and every victim copy sees the last increment, that every WRITE
increments the last value, that a fetch returns the last value written back, that requests to one
leaf are answered in order, and that no node is in two ways. Deadlock is checked by stuttering
detection and by the liveness property that every request is eventually answered.

It leaves out the crossbar operations (they use the same stages), the leaf overflow stall, the
hash reads of the data macros (lower priority than the pipeline's own users) and pseudo-LRU (the
victim is the first empty, then clean, then dirty way). With one PVT entry it cannot show the L1
compare fault (DR24).

.. list-table:: Runs
   :header-rows: 1

   * - rules
     - result
     - states
     - time
   * - as specified
     - no error
     - 708,583
     - 43 s (liveness included)
   * - write-back register alone (``WRITTEN_REGISTER`` false)
     - read returned an old counter
     - 10,956
     - under 1 s
   * - no tag write forwarding (``TAG_FORWARDING`` false)
     - read returned an old counter
     - 75,426
     - under 1 s

Write-back register alone (DR19)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Leaf A is cached and clean, counter 0. WRITE A is in L4 and answers 1.
#. In the same cycle a second WRITE A is taken. It holds one cycle in L2 while the write-back
   register writes, reads the row after the first write has landed and answers 2.
#. Two cycles after the second WRITE, READ A is taken. It is in L2 while the second WRITE is in L4,
   so its data read returns 1. When it reaches L4 the write-back register is already empty, and
   it answers 1 instead of 2.

Bench form: two WRITEs to one line one cycle apart, then a READ of the same line two cycles after
the second, all hits (``+test=latency``, one case on each channel with 0 to 3 idle cycles before the READ).

No tag write forwarding (DR17)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Leaves A and B are cached, B clean in way 1.
#. READ C misses in L2 and takes way 1 (B is a clean victim). The tag write for way 1 is in the
   tag write register.
#. WRITE B, directly behind, reaches L2 with the tags it read in L1, still finds B in way 1, hits,
   sets dirty and writes its increment into row 1.
#. C's FILL overwrites row 1 and the tag says B. READ B answers C's counter.

Bench form: a miss that replaces a clean leaf, followed in the next cycle by a WRITE to that leaf
(``+test=evict``, write then miss and miss then write in one set).

Decisions taken while writing the models
----------------------------------------

* The parent of a walk is not pinned in its way (DR22).
* A walk never waits for its own parent, which may wait for the walk in its eviction buffer
  (DR52). The rules were made in the RTL first and then added to the message model.
* A child that a walk needs and that is not cached goes into the walk buffer (DR23).
* The buffer compare and the order compare of a lookup are made in L2 (DR24).
* An operation waiting in L2 takes each tag write into its copy, so a stall in L2 does not make
  its tags older than one cycle.
* The FETCH of a miss is sent after its victim copy (L4), and a FILL beat drops a write-back
  register entry for its own row (DR25).
* Every READ and WRITE keeps its request queue entry, with its age, from transfer to answer, and
  an entry sent back by L2 keeps its place. Put back at the tail, an older request could be passed
  by a younger one to the same leaf. This was decided from the model's structure and no variant
  was run.
