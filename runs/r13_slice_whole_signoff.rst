Slice, first whole sign-off run
===============================

``signoff run signoff/ite_slice.toml -j 4`` on the routed slice of record r08 (final.odb,
final.gds and the synthesized netlist of the RTL of e24092d), from a checkout of commit 96b9ae9,
whose RTL is that of the layout. 63 minutes. Verdict::

    SIGNOFF FAIL ite_slice (not signed off): 1 passed; failed: size, equiv, crossings, placement,
    macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, clocks, sdc, constrained,
    exceptions; open: bench, coverage, mutants, gatesim, rtl, structure, ir, slack, electrical,
    goals, record; not applicable: lock, frozen, rebuilt, levels, faults

Fourteen of the seventeen failed checks failed only on their pending rows, which still said that
no routed database existed: every other item of equiv, crossings, placement, macros, grid,
routing, antenna, power, drc, lvs, corners, parasitics, clocks, sdc, constrained and exceptions
passed on the routed slice. The pending list was rewritten from this run. What did not pass:

.. list-table::
   :header-rows: 1

   * - check
     - finding
   * - size
     - 91,672 cells against at most 84,000 (56,000 planned)
   * - slack
     - setup -49.2 ps over 71 endpoints (SS, func); output setup -27.1 ps on 3 ports; hold
       -14.8 ps over 243 endpoints at FF and -8.0 ps over 30 at TT, from ``scan_in`` and input-port
       registers
   * - electrical
     - 216 scan-enable pins over the 320 ps slew limit (387 ps at SS, 416 ps at FF); 7 scan
       outputs driven straight from a flop
   * - ir
     - 1.02% static drop on VDD and on VSS against 0.5%, at the tag macros on the south edge
   * - rtl
     - the random comparison of the final netlist against the RTL differed on 15 of 360 outputs
       (``ch_rsp_minor``), 3,173 of 19,450 register next states and 40 macro inputs; the gate-level
       bench passes every run but test=overflow on both netlists, so the cause is not yet known
   * - structure
     - the [[allow]] entry for ``ch_rsp_status[2]`` matches no constant output
   * - bench, coverage, mutants, gatesim
     - test=overflow fails on this RTL (the walk fix came later)
   * - goals
     - node_hash_cycles 17.05 against at most 8
   * - record
     - the run was not made with ``--record``

The layout figures of the run: die 44,205 um2, core 42,330 um2, cell area 16,044 um2, wire
930,000 um, power 98.7 mW, 65,592 timed endpoints.

Own checks on the same slice (``check_layout.py``, ``make scan-shift-slice``)::

    PASS utilization: 52.3%, within 51 to 55% (16181 um2 of cells and taps, 5969 um2 of macros, core 42330 um2)
    PASS pins: 217 south, 653 north; groups in order along each edge, 40 buses from bit 0 upwards
    PASS slvt: 20013 of 113602 instances are SLVT, 17.6% (at most 35%)
    PASS withdrawn: no 256x128 macro in the database or in build/ite_slice/1_synth.v
    scan ite_slice: PASS, 8 chains, 292 s
