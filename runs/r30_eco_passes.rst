r30: the slice's first ECO pass and the top's second
=====================================================

Why
---

The slice of r24 had had no ECO (setup -38.9 ps and hold -14.3 ps at FF in its whole run), and
the top of r29 was left at -15.5 ps of setup and 7 / 11 / 19 slew pins at SS / TT / FF, all leaf
buffer inputs under two tree buffers that the first pass had already resized to BUFx24. Both call
for an ECO on a routed database: the slice's first, and a second pass on the top's first.

Changes to the stage
--------------------

* ``flow/extract.tcl`` and ``flow/eco.tcl`` read the routed stage ``ECO_INPUT`` and write
  ``ECO_OUTPUT``, and new cells take the prefix ``ECO_PREFIX`` (commit 6299f64). ``mk/backend.mk``
  makes ``6_2_eco`` from the detailed route and ``6_3_eco`` from ``6_2_eco``; for this run the
  top's finish read ``6_3_eco`` and the slice's ``6_2_eco`` (commit 9aa1871 sets the top back to
  ``6_2_eco``). ``HOLD_TOP=eco`` keeps the first pass as it stands.
* The level's clocks are the ones it has: the slice has no ``mesh_clk``, and the first try of the
  slice's pass stopped on it (STA-2200 after STA-0351).
* Setup repair goes to 15 ps past zero (``-setup_margin 15``), since the first pass read +1.4 ps on
  the estimates of the nets it changed and -15.5 ps once routed (r29).
* A clock net whose driver is already a BUFx24 and whose loads still read over 288 ps is split
  (``split_clock_net`` in ``flow/clock_buffers.tcl``): the loads are cut at the median of the
  longer side of their box, the far half goes to a copy of the driver at that half's centre, and
  the driver moves to the centre of the near half. Each half then gets BUFx4 cells ahead of its
  driver, one at a time, while its mean arrival (at a buffer load's output, or at a register's
  clock pin) is still more than 10 ps ahead of where it was at both SS and FF.

Probes on the finished top of r29 (its final database and extraction, the stage's edits without
repair or route) decided the compensation:

.. list-table::
   :header-rows: 1

   * - edits
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - none (as routed)
     - -15.5 / -398.0
     - +3.0 / 0
   * - split alone
     - -26.9 / -499.9
     - -94.4 / -12,681.8
   * - split, one chain ahead of the pair to the loads' mean
     - -51.5 / -557.0
     - -64.7 / -4,177.1
   * - split, one chain for each half to that half's mean
     - -15.5 / -388.9
     - -24.2 / -372.2

With one chain the mean came back at SS (722.0 to 722.7 ps) and stayed 31 ps early at FF
(507.1 to 476.2 ps), and the near and far halves moved apart. The slow edge costs more at FF than
at SS, so a buffer chain that restores SS leaves the far halves 40 to 48 ps early at FF, and hold
repair takes that up.

Slice: first pass
-----------------

``make HOLD_SLICE=route BACKEND_THREADS=8 final-slice views-slice-final`` (commit 5df323f, whose
stage does on the slice what the later commits' does: no clock net qualifies for the split), on
r24's detailed route:

.. code-block:: text

   eco as routed: setup -38.9 ps (TNS -754.3), hold -10.4 ps (TNS -160.9), 0 slew and 0 capacitance misses
   eco after repair_design: setup -38.9 ps (TNS -628.6), hold -10.4 ps (TNS -160.9), 0 slew and 0 capacitance misses
   eco after setup repair: setup 15.0 ps (TNS 0.0), hold -10.4 ps (TNS -339.7), 0 slew and 0 capacitance misses
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 325 hold buffers.
   eco after hold repair: setup 2.2 ps (TNS 0.0), hold -8.1 ps (TNS -248.1), 0 slew and 0 capacitance misses
   eco: 1135 cells new or changed

The whole route from the kept guides went from 32,739 violations after the first pass and 4,833
after the second to none, in 1 h 9 min 52 s at 8 threads with a 41.8 GB peak (r24: 58 min, 37.8
GB). The finish step's own report: setup -39.8 ps (TNS -140.2), hold -7.7 ps at FF (TNS -242.6),
52% utilization. No clock pin is over its limit at any corner (142.7 ps the highest at SS).

Whole sign-off run of the slice, ``signoff run signoff/ite_slice.toml -j 6 --record`` (22:36 to
23:27): SIGNOFF OPEN, 24 passed, open on size, ir, slack and goals. The tool's lines:

.. code-block:: text

   fail setup/func/SS: -0.039833 ns (at least 0), u_hash_sched/rd_idx[0]$_DFFE_PP_/QN to u_hash_sched/op_data[22]$_DFFE_PP_/D; 11 of 32661 endpoints miss, by 0.135 ns in all
   fail hold/func/TT: -0.006399 ns (at least 0), scan_in[3] to u_top_port/query_node_q[51]$_DFF_P_/SI; 10 of 32661 endpoints miss, by 0.01761 ns in all
   fail hold/func/FF: -0.01323 ns (at least 0), xi_req_src[2] to u_top_port/xin_src[2]$_DFF_P_/D; 303 of 32661 endpoints miss, by 1.628 ns in all
   fail drop/VDD: 0.56114 % (at most 0.5), 3.93 mV at u_tag_pipe/g_tag[0].u_tag.u_macro (66.931, 20.4)

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - r24
     - r30
   * - setup WNS at SS (ps), endpoints
     - -38.9, 69
     - -39.8, 11 (TNS -135 ps)
   * - hold WNS at FF (ps), endpoints
     - -14.3, 255
     - -13.2, 303
   * - hold WNS at TT (ps), endpoints
     - -7.0, 13
     - -6.4, 10
   * - static drop VDD / VSS
     - 0.56% / 0.56%
     - 0.56% / 0.56%
   * - cells
     - 91,690
     - 91,690 (buffers and ties aside)
   * - cell area (um2)
     - 16,011.5
     - 16,062

The worst setup path now runs from the hash scheduler's read index through the eviction unit into
``op_data``, through ``u_evict/wire28353``, a BUFx16f on 66 loads that the pass's repair_design
added on placement estimates: the BUFx6f cells after it read 122.5 and 148.7 ps on the routed
wires. The repair read +2.2 ps. The hold misses are the top-side inputs into ``u_top_port``: the
flow's FF report clocks ``xin_src[2]`` 35 ps after the mean that the input delay refers to, and
the repair gave up with RSZ-0064 after 325 buffers, with setup down to 2.2 ps.

Top: second pass
----------------

``make HOLD_SLICE=1 HOLD_TOP=eco BACKEND_THREADS=8 final-top`` (commit eaa7b1a), on r29's first
pass and its extraction, with the slice views of this record's slice:

.. code-block:: text

   eco as routed: setup -15.5 ps (TNS -274.3), hold 3.0 ps (TNS 0.0), 19 slew and 0 capacitance misses
   eco: clock buffer clkbuf_5_29_0_clk_regs (BUFx24) loads at 361.1 ps, now 9 loads and 10 on eco2_clock_split_0
   eco:   near half: mean arrival SS 700.1 FF 486.2, now SS 698.4 FF 471.7 after 1 delay buffers
   eco:   far half: mean arrival SS 741.8 FF 525.9, now SS 740.2 FF 478.1 after 5 delay buffers
   eco: clock buffer clkbuf_5_30_0_clk_regs (BUFx24) loads at 343.6 ps, now 13 loads and 13 on eco2_clock_split_1
   eco:   near half: mean arrival SS 709.5 FF 494.2, now SS 703.4 FF 475.6 after 1 delay buffers
   eco:   far half: mean arrival SS 736.5 FF 520.0, now SS 743.2 FF 479.5 after 5 delay buffers
   eco: 2 port register delay buffers
   eco after repair_design: setup -15.5 ps (TNS -265.2), hold -24.2 ps (TNS -372.2), 2 slew and 0 capacitance misses
   eco after setup repair: setup 16.3 ps (TNS 0.0), hold -24.2 ps (TNS -372.2), 2 slew and 0 capacitance misses
   eco after hold repair: setup 16.3 ps (TNS 0.0), hold 10.1 ps (TNS 0.0), 2 slew and 0 capacitance misses
   eco: 324 cells new or changed

Setup repair resized 95 cells (72 to a faster threshold voltage) and hold repair added 19
buffers. The whole route from the kept guides took 1 h 49 min 19 s at 8 threads (22.5 GB peak,
1,549,304 um): 19,045 violations after the first pass and 4,180 after the second, still 137
after the twelfth, and none after the 27th. The finish step's own report:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
     - slew misses
   * - r29 (first pass)
     - -15.5 / -398.0
     - +3.0 / 0
     - 19, 17 of them leaf buffer inputs
   * - r30 (second pass)
     - -51.7 / -163.8
     - -41.6 / -1,995.5 at FF
     - 3, data pins at 320.6 to 323.9 ps

The leaf buffer inputs are under the limit now, but the halves of each split net came out far
apart. The worst hold path at FF launches from ``u_refresh/op_parity[0]`` under the near half of
``clkbuf_5_30_0_clk_regs`` (its leaf buffer's output at 433.9 ps) and ends at
``u_pinned_store/update_minor[3]/SI`` under the far half (568.7 ps): the far half's five BUFx4
read 52.6, 15.9, 15.0, 15.0 and 16.8 ps on their routed wires, where the stage had read the two
halves 4 ps apart. The stage reads its arrivals on the nets that it makes or reconnects before the
repair gives them parasitics (the weakness that record r29 notes), so the split nets and the
delay chain were read without their wires. The worst setup path, 51.7 ps short, ends at the pinned store's
low macro.

``est::estimate_parasitic_net``, which would estimate one net from its placement at once, stopped
the tool with signal 11 (in ``EstimateParasitics::computeAverageCutResistance``) when a probe
called it on the split net after the edits, so the pass has no means yet to read its own edits
with wires. The top's finish reads its first pass again (record r31). The second pass stays in
the flow as the target ``build/ite_top/6_3_eco.odb``, which the finish does not read.
