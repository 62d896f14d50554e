r40: the request queue's replay after a verification completion
===============================================================

Why
---

The latency run's leaf-set thrash case failed on the RTL of a570609 (DR36). Six to eight READs to
distinct leaves of one leaf set of slice 2, sent at once with the partners at full speed, got no
answer in 20,000 cycles:

.. code-block:: text

   leaf-set thrash: 6 of 6 READs to set 46 of slice 2 unanswered after 20000 cycles, 1082 leaf FETCHes
   BENCH FAIL 3 errors

The request queue registers its replay choice. In the cycle after a verification completion, the
choice in the register was made before the completion woke its waiters, so a younger READ of the
set that an earlier event had made ready went first. It reached the lookup one cycle ahead of the
older READ of the verified leaf and took that way as a clean victim. The older READ was squashed
behind the tag write, missed on its replay and took the other way, which had just been verified
in turn. The plan returns waiting entries oldest first, and the register broke that order for one
cycle at every completion.

Change
------

``rtl/ite_slice_request_queue.sv`` (commit 1e16cfe): a flop (``replay_hold``) loads ``pvt_done``,
and ``replay_valid`` is low while it is set. The replay therefore waits one cycle after every
completion, and the choice made in that cycle includes the woken entries, so the oldest of them
goes first. Nothing else in the queue or the tag pipeline changed. This is the form that an
earlier probe copy of the RTL had used.

Two narrower forms were tried first and not kept:

* The replay choice counted an entry woken by the completion in the completion's own cycle, so no
  replay slot was lost. The thrash case answered every group, but with two FETCHes of most leaves
  (8 READs in 278 cycles, 13 FETCHes), and ``test=config`` failed:

  .. code-block:: text

     CHECK FAIL cycle 43642 (48529.904 ns): pinned rebase case could not write back level-2 node 20c10155 in round 22
     CHECK FAIL cycle 43658 (48547.696 ns): no root overflow after 64 changes of one pinned node

* The hold applied only after a completion that woke an entry. The thrash case gave the same
  figures as the kept form, and ``test=config`` failed the same way in round 37 (node
  ``10c102a9``).

Why the pinned walk case is sensitive to this timing was not examined. It may be the bench's
eviction helper giving up after its rounds, or the slice making no progress.

Bench
-----

``make unit`` passes. ``make bench BENCH_JOBS=2`` on 1e16cfe passes 12 of 12 (2 min 36 s with the
Verilator build). The latency run (seed 1):

.. code-block:: text

   leaf-set thrash: 6 READs to set 46 of slice 2, 6 answered in 133 cycles, 6 leaf FETCHes (per leaf 1 1 1 1 1 1)
   leaf-set thrash: 8 READs to set 48 of slice 2, 8 answered in 173 cycles, 8 leaf FETCHes (per leaf 1 1 1 1 1 1 1 1)

.. list-table::
   :header-rows: 1

   * - figure
     - a570609
     - 1e16cfe
   * - thrash, 3 / 4 / 5 READs: cycles to the last answer
     - 85 / 93 / 246
     - 85 / 93 / 125
   * - thrash, 6 / 7 / 8 READs: cycles to the last answer
     - none in 20,000
     - 133 / 165 / 173
   * - thrash, leaf FETCHes for 3 to 8 READs
     - 3, 4, 11, 1,082, 1,082, 1,082
     - 3, 4, 5, 6, 7, 8
   * - ``node_hash_cycles`` (worst slice)
     - 17.24
     - 17.86
   * - ``workload_cycles_per_node``
     - 16.30
     - 15.96
   * - bench runs passing
     - 11 of 12
     - 12 of 12

The hold costs the hash rate, which was already a miss. In the READ phase's window the slices
hashed 59, 57, 56 and 58 nodes (16.95, 17.54, 17.86 and 17.24 cycles per node), and slice 2 is now
the worst.

Sign-off checks
---------------

``signoff run signoff/ite_slice.toml --only design,bench,coverage,mutants -j 3`` and the same for
``ite_top``, both on 1e16cfe and started together (6 jobs in all), each into its own folder of
this record's build folder.

.. list-table::
   :header-rows: 1

   * - check
     - ite_slice
     - ite_top
   * - design
     - PASS, 14 of 14 (6 s)
     - PASS, 14 of 14 (6 s)
   * - bench
     - 12 of 12 runs pass (302 s)
     - 12 of 12 runs pass (287 s)
   * - coverage
     - PASS, lines 1,715 of 1,717 (99.9%), branches 720 of 723 (99.6%) (315 s)
     - PASS, lines 2,347 of 2,349 (99.9%), branches 974 of 978 (99.6%) (301 s)
   * - mutants
     - 27 of 30 (90%) over all modules, 17 of 20 (85%) in control (851 s)
     - 26 of 30 (86.7%) over all modules, 16 of 20 (80%) in control (1,968 s)

The bench and mutant checks failed only on their pending rows, which no longer match a failure
(``nothing fails under the pending row ite_*:bench: remove the row``). The rows were then removed,
together with the gate simulation row of the same cause. On the new list, ``--only design,bench
-j 3`` ended ``PASS bench 15 of 15 items passed, 139 s`` for the slice and ``PASS bench 16 of 16
items passed, 136 s`` for the top. The mutant checks were not run again on the new list.
The bench figures are those of ``make bench``: ``node_hash_cycles`` 17.86 and
``workload_cycles_per_node`` 15.96.

The slice's survivors are 22, 28 and 31 over all modules and 97, 106 and 107 in control, and 12
and 32 were set aside by rule and redrawn. Survivor 107 sits on a line of the changed file and has
not been read, and whether it survived the draw before the change was not checked. It holds
``replay_wait != 4'd8`` at 1, so the replay's age counter wraps instead of stopping and an aged
replay keeps its priority for one cycle only. The hold clears that counter after every
completion, which may make the mutant harder to see.

The top's survivors are 13, 16, 19 and 20 over all modules, as before the change, and 91, 101,
102 and 106 in control, where the earlier draw with the DR21 change left 91, 100 and 101. Survivor 106 holds
``valid[b] && pupd_need[b] && backoff[b] == 3'd0`` at 0 in slice 2's eviction unit
(``u_evict.pupd_valid``). It is new in this draw and has not been read, and 101 and 102 read as
the earlier 100 and 101 under new numbers. The slice draw took 14 min 11 s and the top's
32 min 48 s at three jobs each.

Synthesis
---------

``make build/ite_slice/1_synth.v build/ite_slice/reports/synth_cells.txt`` in this record's build
folder on 1e16cfe (2 min 16 s, one thread), and the same synthesis script on a copy of the request
queue of 24f97b0 with every other file unchanged (2 min 24 s), which gives the present netlist's
figures of r35 again.

.. list-table::
   :header-rows: 1

   * - figure
     - 24f97b0
     - 1e16cfe
   * - flops
     - 15,980
     - 15,981
   * - instances (no tap, fill, decap)
     - 103,700
     - 104,179
   * - buffers
     - 11,928
     - 11,958
   * - ``u_request_queue`` cells
     - 6,733
     - 6,759
   * - SLVT share at synthesis
     - 26.5%
     - 25.2%

The added flop is ``replay_hold`` (``DFFHQNx1``). Of the 479 added instances, 26 are in the
request queue. The rest are in modules whose RTL did not change (``u_evict`` +413, ``u_pvt``
+61, ``u_tag_pipe`` +54, ``u_node_array`` -66, ``u_hash`` -9), so they come from the mapping
and not from the change. The netlist was not placed.

What was not checked
--------------------

* The slice and the top were not placed or routed on this RTL, and gate-level simulation, the rtl
  comparison and equivalence were not run on it.
* The pinned walk case's sensitivity to the replay timing (above).
* The hold was not checked against the Murphi pipeline model, which has one PVT entry and cannot
  hold the thrash case.
