Slice, whole sign-off run on the frozen RTL
===========================================

``signoff run signoff/ite_slice.toml --record -j 4`` on the routed slice of record r16 (final.odb,
final.gds and the synthesized netlist of the frozen RTL), from a checkout of commit 716b1c9,
started at 13:16 beside CI and the top's global route. It had not ended when the work landed
(14:20), so it gives no verdict, and runs/signoff.csv was not written. The checks that had ended:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, design, grid, crossings, lvs, parasitics, corners, equiv, macros,
       exceptions, clocks, constrained, sdc, coverage
     - pass (lvs 7 of 7, equiv 6 of 6, coverage 3 of 3)
   * - electrical
     - every limit passes (13 of 13 items). The check fails only on its pending row, which the
       scan-enable slew misses of record r13 had put there; the row is removed. The slew and
       capacitance margins in repair_design (flow commit c8026dc) took the 216 scan-enable pins
       under the limit.
   * - size
     - 92,074 cells against at most 84,000 (open)
   * - structure
     - the [[allow]] entry for ``ch_rsp_status[2]`` matches no constant output (open)
   * - slack
     - setup -57.6 ps at SS over 59 of 32,669 endpoints (``u_channel_port/cont_active`` to
       ``u_evict/alarm_par``); hold -17.2 ps at FF over 200 endpoints (shift paths between
       ``u_evict/data`` registers) and -7.2 ps at TT over 11 (``scan_in[1]``); open
   * - frozen, rebuilt, antenna
     - not applicable

Not ended at landing: routing, drc, rtl, gatesim, bench, mutants, power, ir, goals, levels,
faults and record. The static drop of record r13 (1.02% per rail) and the rtl check's random
differences stay open on the r13 figures until a whole run ends.

Own checks on the same slice::

    PASS utilization: 52.3%, within 51 to 55% (16151 um2 of cells and taps, 5969 um2 of macros, core 42330 um2)
    PASS slvt: 19439 of 112543 instances are SLVT, 17.3% (at most 35%)
    scan ite_slice: PASS, 8 chains, 883 s
    XPROP PASS

.. list-table::
   :header-rows: 1

   * - figure
     - r13 (RTL of e24092d)
     - r17 (frozen RTL)
   * - setup WNS at SS
     - -49.2 ps, 71 endpoints
     - -57.6 ps, 59 endpoints
   * - hold WNS at FF
     - -14.8 ps, 243 endpoints
     - -17.2 ps, 200 endpoints
   * - electrical
     - 216 scan-enable pins over 320 ps
     - passes
   * - cells
     - 91,672
     - 92,074
