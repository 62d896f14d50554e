r45: the slice through sign-off on the present flow, RTL before the port defect mends
=====================================================================================

The run
-------

A clean build of the slice alone in an empty build folder: synthesis to global route on commit
15e977b, then detailed route, ECO pass, finish and ``make signoff-slice`` on commit e932b0a, whose
changes against 15e977b touch only the ECO pass and documents. The RTL is that of the frozen
design with its earlier recorded changes, before the mends of DR46 to DR51, so this run is a trial
of the flow and of sign-off, not a result of the present RTL. The top was not built.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
     - result
   * - synthesis
     - 162 s
     - 1.2 GB
     -
   * - placement (global, detailed)
     - 230 s, 76 s
     - 1.2 GB
     -
   * - tree stage
     - 418 s
     - 2.5 GB
     -
   * - global route and repairs
     - 1,156 s
     - 4.2 GB
     - before repair -52.9 ps setup, -15.2 ps hold; after +11.8 ps and +9.5 ps, 1,251 hold
       buffers, no overflow
   * - detailed route (10 threads)
     - 3,857 s
     - 39.6 GB
     - 0 violations
   * - ECO pass
     - 474 s (and 61 s of extraction)
     - 6.5 GB
     - see below
   * - finish, GDS, clock slew
     - 250 s, 35 s, 602 s
     - 3.5 GB
     - no clock pin over its limit in any mode (highest 154.3 of 320 ps at FF)
   * - sign-off
     - 1,592 s
     -
     - SIGNOFF FAIL, see below

ECO pass
--------

The pass read the routed database with its extracted parasitics and made only threshold-voltage
swaps, which kept every wire::

   eco as routed: setup -15.9 ps (TNS -44.0), hold 0.9 ps (TNS 0.0), 0 slew and 0 capacitance misses
   eco: 15 cells to a faster flavour for setup
   eco: 560 cells to a slower flavour for hold
   eco swaps on the routed parasitics: setup 16.9 ps (TNS 0.0), hold 7.0 ps (TNS 0.0), 0 slew and 0 capacitance misses
   eco: 0 routed nets lost their wires
   eco: met by threshold-voltage swaps alone, the routes are kept

No input port needed a buffer, since the scan chains now start through one at their port.

Sign-off
--------

``SIGNOFF FAIL ite_slice (not signed off): 23 passed; failed: rtl, ir, slack; open: goals``.

- slack: every item passed (setup +18.1 ps at SS from ``u_tag_pipe/p4_slot[4]`` to
  ``u_top_port/xo_fifo_data[77]``, hold +4.4 ps at FF from ``ch_req_data[57]``); the check failed only because the pending row
  ``ite_slice:slack`` had nothing left to excuse.
- ir: 0.424% on VDD and 0.426% on VSS against 0.5%, at the first tag macro; the check failed
  only on the pending row ``ite_slice:ir`` in the same way.
- rtl: 84 of 19,957 registers' next states differed from the RTL, all of them the 28 bits of
  ``ch_rsp_addr``, ``cont_addr`` and ``skid_addr`` of the channel port. They take the eviction
  unit's writeback line, read from a 7-entry array by a 3-bit pick register that has no reset.
  For the pick value 7 the check read the RTL's out-of-range read as 0 (an undriven net after
  Yosys reads it), and synthesis had filled it with another buffer's line. The same 84 registers
  had failed on r44, where we had read them as a result of its open nets. Commit 0e7f589 makes the
  RTL read zero there (DR51).
- mutants 27 of 30 (17 of 20 in control), gatesim, equiv, lvs, drc, routing, electrical,
  clocks, power and the rest passed; goals stays open on ``bench_node_hash_cycles``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r30 (last recorded sign-off)
     - r45
   * - setup at SS
     - -39.8 ps
     - +18.1 ps
   * - hold at FF
     - -13.2 ps
     - +4.4 ps
   * - static drop (VDD, VSS)
     - 0.56%, 0.56%
     - 0.42%, 0.43%

Not checked: the top, and the slice of the present RTL (run r46).
