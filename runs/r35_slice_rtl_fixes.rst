r35: two slice RTL changes after the freeze
===========================================

Why
---

The slice's RTL had been frozen at fd82004 with two known reasons for a change (README, RTL
freeze). We made one of them and a third that the routed slice's report asked for:

* DR21. A level-1 node that fails verification in the walk buffer is written only into the
  failed-node register, not into a tag. The decide stage compared that register with REBASE
  requests alone, so a PREAD naming the node missed, took a way and fetched the node again. The
  review table answers PREAD and PUPD naming a failed node with ERROR. Found while writing the
  mutant cases.
* The worst setup path of the routed slice, after its first ECO pass (r30) and its second (r34),
  ran from ``u_hash_sched/rd_idx[0]`` through ``u_evict`` to ``u_hash_sched/op_data``, -39.8 ps at
  SS. From the sign-off report of r30:

  .. code-block:: text

       66   67.2   37.0   40.4  700.4 v u_evict/wire28353/Y (BUFx16f_ASAP7_75t_R)
       37   36.5   67.7  148.7  849.1 v u_evict/place14297/Y (BUFx6f_ASAP7_75t_SL)

  The buffers were added by repair on placement estimates, and no driver resize reaches the wire
  delay (r34). The cause is in the netlist: bit 0 of the buffer index is the first-level select of
  the 49-way read mux of the eviction buffers, 72 data and parity bits wide plus the 64-bit
  counter.

Changes
-------

* ``rtl/ite_slice_tag_pipe.sv`` (commit 9925562): every crossbar request that names the node in
  the failed-node register is answered ERROR in the decide stage, after the compare with the table
  and the eviction buffers, as REBASE already was. A READ or WRITE of a failed leaf still fetches it.
* ``rtl/ite_slice_hash_sched.sv``, ``rtl/ite_slice_evict.sv``, ``rtl/ite_slice.sv`` (commit
  d786023): the read stage registers the eviction buffer index eight times (``rd_buffer``, one copy
  per byte lane) and the entry index once more (``rd_idx``, for the table's counter read and the
  operand register). Lane n of the buffer read takes data byte n, parity bit n and counter byte n
  from its own copy. Both always blocks carry ``keep``, because synthesis merged the entry index into
  the copies when only the copies carried it. The copies load on the same enable as the
  entry index, so the read is unchanged cycle for cycle.

Synthesis
---------

``make build/ite_slice/1_synth.v build/ite_slice/reports/synth_cells.txt`` in the build folder of
this record, one run at a time: first on 9925562 (2 min 27 s), then on d786023 (2 min 12 s). The
loads are counted past inverters and buffers by ``scripts/register_fanout.py``:

.. code-block:: text

   python3 scripts/register_fanout.py build/ite_slice/1_synth.v --top ite_slice \
       --instance u_hash_sched 'rd_idx\[\d\]' 'rd_buffer\[\d+\]'

.. list-table::
   :header-rows: 1

   * - register
     - 9925562
     - d786023
   * - ``rd_idx[0]``
     - 2,297 (2,283 in u_evict)
     - 14 (u_pvt 12, u_hash_sched 2)
   * - ``rd_idx[1]``
     - 1,161
     - 14
   * - ``rd_idx[2]``
     - 834
     - 14
   * - ``rd_buffer`` bit 0 of each lane
     -
     - 296 to 305
   * - ``rd_buffer`` bit 1 of each lane
     -
     - 154 to 163
   * - ``rd_buffer`` bit 2 of each lane
     -
     - 89 to 101
   * - flops / instances
     - 15,956 / 103,817
     - 15,980 / 103,700

All 24 copies and the five entry index bits are flops of their own in the netlist
(``DFFHQNx1``). The script prints an error and exits 1 when no register matches, as it did for
``rd_buffer`` on the netlist of 9925562.

Byte parity check
-----------------

Record r16 named the node register's byte parity check as the limit of the placed slice. Its
path is deep, not wide. On this record's placement it runs from ``u_node_array/node_data[27]``
through four XNOR2 levels, four OR levels to ``node_par_err`` (576 ps) and the tag pipeline's
update decision into ``u_rebase/done[51]``, and no net on it has more than seven loads. A copy of
the node register would leave every stage as it is, so the check was not changed. It met by
2.6 ps on placement estimates, which leaves little for the routes. Cutting it needs the check one
stage earlier or the error taken out of the rebase start, which is a change of the pipeline and
not of fanout.

Placement
---------

``THREADS=4 make BACKEND_THREADS=4 OPENROAD_TCL="openroad -no_init -no_splash -threads 4 -exit"
build/ite_slice/4_place.odb build/ite_slice/reports/4_place_timing.txt`` on d786023, 9 min from
the floorplan. ``BACKEND_THREADS`` alone left the floorplan and placement stages at 8 threads
(they run ``OPENROAD_TCL`` and ``flow/load.tcl`` defaults to 8), so the first attempt was stopped
during global placement and started again as above. The flow's placement report
(``flow/report.tcl``):

.. code-block:: text

   clock          WNS (ps)   TNS (ps)    failing
   clk                -3.0       -4.8          3

   clk        u_top_port                   scan_out                            1       -3.0
   clk        u_tag_pipe                   ready_state                         1       -1.5
   clk        u_evict                      u_evict                             1       -0.3

.. list-table::
   :header-rows: 1

   * - figure
     - r33 (fd82004)
     - this run (d786023)
   * - WNS on clk (ps)
     - -17.8
     - -3.0
   * - TNS on clk (ps), failing endpoints
     - -24.5, 3
     - -4.8, 3
   * - instances (no tap, fill, decap)
     - 99,856
     - 100,055
   * - standard-cell area (um2)
     - 14,700.7
     - 14,732.3
   * - SLVT share of instances
     - 20.0%
     - 19.9%

The buffer read is no longer among the misses. A probe on the same database and estimates
(``report_checks`` from the copies to ``op_data``) reads +79.1 ps from ``rd_buffer[15]`` to
``op_data[41]``: the copy's select tree is an INVx4 on 15 loads, an INVx4 on 4, a BUFx3 on 23
and a BUFx5 on 56, and reaches the mux at 424 ps. The r30 figure is of a routed and extracted slice, so
the two are not the same measure. The -0.3 ps path runs from ``u_evict/wb_pick_idx[1]`` to
``alarm_par``, the writeback read mux, which has one select register.

Bench, mutants, coverage
------------------------

* ``make unit`` and ``make bench`` pass on both commits: the hash unit test and 12 of 12 bench
  runs.
* ``signoff run signoff/ite_slice.toml --only mutants -j 4`` on d786023 (9 min 17 s): PASS,
  26 of 30 (86.7%) over all modules and 17 of 20 (85%) in control. The draw holds one mutant on
  the new copies (the copies' enable inverted, caught by ``test=reset,seed=3``) and none on the
  DR21 decision.
* ``signoff run signoff/ite_top.toml --only mutants -j 4`` on d786023 (24 min 25 s): PASS, 26 of
  30 (86.7%) over all modules and 17 of 20 (85%) in control. No mutant of that draw is on the
  changed lines.
* ``signoff run signoff/ite_slice.toml --only design,bench,coverage -j 2`` on d786023 (5 min
  35 s): PASS, 1,711 of 1,715 lines (99.8%) and 720 of 723 branches (99.6%). The new DR21 branch
  is reached, by the REBASE of the alarm run's failed walk child, which now takes it.

What was not checked
--------------------

* No bench case drives a PREAD or PUPD to a node that failed in the walk buffer, so the DR21
  change has no run that shows it; the twelve runs only show that nothing else moved.
* The top's coverage, gate-level simulation, the rtl comparison and equivalence were not run on
  this RTL.
* The slice was not routed on this RTL, and the routed slice and top (r30, r32) and their sign-off
  runs are of the RTL before both changes.
