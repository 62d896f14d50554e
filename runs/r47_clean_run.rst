r47: a clean run of ea292bb, ended with its machine during the slice's sign-off
================================================================================

The run
-------

``make signoff`` of commit ea292bb in an empty build folder, started at 03:58 UTC. Its clone was
brought to a95997c before the slice's sign-off began; the commits between change only the bench,
the documents and the pending list, not the RTL, the constraints or the flow. The RTL is that of
the present commit. The machine was replaced while the slice's sign-off and the top's global route
ran, and its build folder and logs went with it, so the figures below are those read off the logs
while the run went on; nothing of it can be read again. Run r48 repeats it.

.. list-table::
   :header-rows: 1

   * - stage
     - slice
     - top
   * - synthesis
     - 178 s
     - 74 s
   * - placement (global, detailed)
     - 251 s, 98 s
     -
   * - tree stage
     - 7,991 hold buffers; after repair setup +0.6 ps and hold +9.0 ps; skew 92.9 ps at SS and
       103.3 ps at FF
     - 1,808 s
   * - global route and repairs
     - 1,466 s; before repair -50.4 ps setup and -4.0 ps hold, after +0.6 ps and +8.4 ps, no
       overflow; the added hold rounds of ea292bb were not needed (hold +8.4 ps before the first)
     - before repair -168.8 ps and -96.4 ps; setup repair ended at -54.0 ps on ``scan_out[7]``, whose
       slice arc in the tree-stage views is about 70 ps slower than in the routed views; the hold
       repair of 2,002 endpoints was running when the machine went
   * - detailed route
     - 4,092 s at 40.6 GB, no violations
     - not reached
   * - ECO pass
     - extraction 59 s, pass 501 s: as routed setup -3.9 ps and hold +1.4 ps; 98 setup and 484
       hold threshold-voltage swaps gave setup +15.1 ps and hold +9.1 ps with no wire lost, so the
       routes were kept
     - not reached
   * - finish, GDS, clock slew, views
     - 234 s, 34 s, 532 s; views SS, FF, TT 99 s, 83 s, 90 s
     - not reached

Slice sign-off
--------------

``signoff run signoff/ite_slice.toml --record`` started at 06:18. Before the machine went it had
passed placement, size, structure, grid, design, crossings, equiv, bench (15 of 15), coverage,
macros, electrical (13 of 13), parasitics, slack (36 of 36), corners (11 of 11) and lvs (7 of 7).
Not reached or not read: drc, ir, mutants, gatesim, rtl and the rest, and the verdict.

The scan-out clock-to-output arcs of the routed slice views read about 410 to 420 ps against 470 to
500 ps in the tree-stage views, which is what the top's ECO pass on the routed views was to recover.
