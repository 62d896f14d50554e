r34: the slice's second ECO pass (not taken)
============================================

Why
---

The slice of r30 (r24's detailed route after its first ECO pass) missed setup by 39.8 ps at SS
over 11 endpoints at sign-off, all from ``u_hash_sched/rd_idx[0]`` through ``u_evict`` to
``u_hash_sched/op_data``. The top's second pass (r32) had taken its own setup from -15.5 to
+1.2 ps, so the same stage was run on the slice.

Run
---

``make HOLD_SLICE=eco BACKEND_THREADS=8 ROUTED_STAGE_ite_slice=6_3_eco final-slice
views-slice-final`` on commit 2f9a6d2 (the ECO stage of 4f72cb4), with the machine to itself
but for the placement runs of r33 in its first minutes. The pass read r30's first pass
(``6_2_eco``) and its extraction. The stage's own lines (flow corners, SS setup and FF hold):

.. code-block:: text

   eco as routed: setup -39.8 ps (TNS -140.2), hold -7.7 ps (TNS -242.6), 0 slew and 0 capacitance misses
   eco after repair_design: setup -39.8 ps (TNS -140.2), hold -7.7 ps (TNS -242.6), 0 slew and 0 capacitance misses
   eco after setup repair: setup 15.1 ps (TNS 0.0), hold -7.7 ps (TNS -287.7), 0 slew and 0 capacitance misses
   eco after hold repair: setup 3.9 ps (TNS 0.0), hold -7.7 ps (TNS -287.7), 0 slew and 0 capacitance misses
   eco: 157 cells new or changed

The setup repair resized 53 cells (5 up, 48 to a faster Vt), cloned 2 and swapped the pins of
one. The hold repair inserted 97 buffers on 475 endpoints and moved no worst endpoint
(``u_top_port/xin_src[2]``, RSZ-0064). The whole detailed route from the kept guides took
1 h 02 min at 8 threads with a 41.0 GB peak: 32,766, 5,023, 3,836, 72, 11, 11 and 0 violations,
885,963 um of wire. The finish step then read, on the extracted routes:

.. list-table::
   :header-rows: 1

   * - figure
     - r30 (first pass, finish)
     - this run (second pass, finish)
   * - setup WNS / TNS at SS (ps)
     - -39.8 / -140.2
     - -36.0 / -130.7
   * - hold WNS / TNS at FF (ps)
     - -7.7 / -242.6
     - -7.4 / -252.9
   * - clock pins over the slew limit
     - 0
     - 0 (highest 148.7 of 320 ps at FF)

Why the pass gained 3.8 ps
--------------------------

The worst path is the same after both passes, stage by stage. The only change on it is
``u_evict/place14297``, sized from BUFx6f to BUFx10: its stage went from 148.7 to 142.1 ps. That
buffer drives 37 loads (36.4 fF) out of ``u_evict/wire28353``, itself a BUFx16f on 66 loads;
``u_evict/place14306`` before them takes 125.9 ps on 9 loads (31.2 fF). These stages are set by
the wire, not by the drivers. The repair reads every net whose driver it changes on placement
estimates, and on those the path met 15 ps of margin; on the routed wire it misses by 36.0 ps.
So the estimate of these nets is at least 51 ps short of their extraction, and a driver resize
that the estimate credits with that gain gets about 7 ps once routed.

Outcome
-------

Not taken: the slice's finish reads its first pass (``ROUTED_STAGE_ite_slice = 6_2_eco``) and was
run again on it, so the build's slice is r30 again (finish: setup -39.8 ps, hold -7.7 ps), and
the top's r32 and the sign-off runs of r30 and r32 stand. The reports of this run were kept
outside the repository only for this record.

Setup on this path needs either the wires kept in the repair's timing where only a driver changes
(the stage estimates the nets it touches on placement parasitics, since with the detailed
routes as the source the repair stopped on RSZ-0074), or a shorter select net: ``rd_idx`` of the hash scheduler steers about
110 loads in the eviction unit through four buffer stages. The slice rebuilt from r33's placement
is the other way, since this net and buffer tree came from the first pass's repair_design on
r24's routes.
