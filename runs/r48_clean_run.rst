r48: a clean run of a95997c, the slice signed off but for the rtl check
=====================================================================

``make signoff`` of commit a95997c in an empty build folder, started at 07:49 UTC, beside the CI
run of the same commit (exit 0).

.. list-table::
   :header-rows: 1

   * - stage
     - slice
     - top
   * - synthesis
     - 126 s
     - 53 s
   * - tree stage
     - 7,991 hold buffers, setup +0.6 ps, hold +9.0 ps, skew 92.9 ps (SS), 103.3 ps (FF)
     - 1,462 s, 514 hold buffers, setup +4.9 ps, hold -52.1 ps (input ch3_req_valid to u_gate3/init_beat)
   * - global route and repairs
     - 1,349 s, before repair -50.4 / -4.0 ps, after +0.6 / +8.4 ps, no overflow
     - 6,016 s, before repair -168.8 / -96.4 ps
   * - detailed route
     - 3,289 s, 40.8 GB, 0 violations
     - 3,485 s, 21.3 GB, 0 violations
   * - ECO pass
     - 498 s, setup -3.9 to +15.1 ps, hold +1.4 to +9.1 ps by swaps alone, routes kept
     - setup +4.1 ps, hold -32.1 ps after repair, 2,338 cells changed, whole reroute
   * - finish and sign-off
     - SIGNOFF FAIL on rtl, goals open, every other check passed
     - stopped in the finish step at the end of the session

Slice sign-off figures (report of r48): setup +14.5 ps at SS, hold +9.1 ps at FF, drop 0.459%
(3.2 mV), DRC 0, utilization 53.3%, 116,089 placed cells, mutants 93.3% (85% in control).

The rtl check: 84 of 20,326 registers differ (``u_channel_port.ch_rsp_addr``, ``cont_addr``,
``skid_addr``), and some hash and PVT registers are undecided. Not run: the own checks
(signoff-own) and the top's sign-off.
