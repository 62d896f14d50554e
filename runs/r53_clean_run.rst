r53: a clean run of e87bb07, the RTL with the crossbar's record of lost requests
===============================================================================

``make -k -j2 final-slice final-top`` of commit e87bb07 in an empty build folder on a new machine,
started at 00:06 UTC. The RTL adds the crossbar's record of lost requests with its pointer, the
kept answer slot while the pointer stops (DR56) and the slice input's age limit (DR57). The flow
adds a delay buffer ahead of each endpoint that the hold repair leaves, at the end of the tree
stage and in the ECO pass. CI ran beside the placement and tree stages and held the build's route
lock until it ended (02:03), so the slice's detailed route started then.

.. list-table::
   :header-rows: 1

   * - stage
     - slice
     - top
   * - synthesis
     - 305 s
     - 170 s
   * - placement
     - setup -173.7 ps before the placement repair, +0.7 ps after it
     - setup -340.4 ps before the placement repair (``u_crossbar/slice_req_node[80]``), +0.2 ps
       after it
   * - tree stage
     - 931 s, 8,148 hold buffers, setup +0.3 ps, hold +9.7 ps, no delay buffer needed
     - 3,514 s (beside CI), 4,427 hold buffers, setup -3.5 ps (one endpoint), hold +9.4 ps, no
       delay buffer needed
   * - global route and repairs
     - 2,516 s (beside CI), before repair -79.5 / -21.9 ps, after +3.4 / +9.1 ps, no overflow
     - no overflow; before repair -330.9 / -70.6 ps (TNS -360,064.7 / -18,645.6 ps), worst at
       ``u_crossbar/slice_req_node[81]``; repair_design added 1,765 buffers in 1,009 nets; the
       setup repair took the crossbar's request path from -336.2 to -233.4 ps and gave up, and
       the hold repair had started at -70.6 ps (``u_slice3/ord_query_node[85]``) when the run was
       stopped
   * - detailed route
     - stopped in the 2nd optimization iteration: 34,504 violations after the first pass and
       5,734 after the 1st optimization iteration, 90 minutes from 02:03, up to 39.3 GB
     - not reached
   * - ECO pass, finish, views, sign-off
     - not reached
     - not reached

Setup and hold figures are the flow's own, at SS and FF, as each stage's log prints them.

The top's tree stage before this RTL
------------------------------------

Before the RTL changed we ran both levels to the top's tree stage on the RTL of 4eff532 (the
flow of r52) to read the top's hold miss. The stage ended at -20.8 ps of hold (TNS -20.8 ps), the
figure of r52, after its hold repair had reached +10.0 ps: the wire buffers of the following
``repair_design`` (351 buffers in 280 nets) undid it. The stage's FF report showed -5.6 ps at worst,
so the miss lay at the slow corner. At FF the slices' crossbar inputs read +155.1, +64.1, +25.1 and
+98.8 ps of hold (slices 0 to 3) on placement estimates. ``repair_timing -hold`` leaves such
endpoints with ``RSZ-0064``, and the sign-off guide's remedy is a delay cell inserted ahead of the
pin. A probe that put a BUFx2 in RVT ahead of every endpoint short at either corner, where its
setup slack left 40 ps, took 86 endpoints from -20.8 ps to 0.0 ps in one round with setup
unchanged. That step now ends the tree stage and follows the ECO pass's hold repair
(``flow/hold_delays.tcl``). In this run neither tree stage needed it.

The slice's drop was not worked on: the database and reports of r52 were lost with the machine, and
a probe with OpenROAD's own solver, whose feed points differ from the sign-off's, put its worst
point elsewhere (2.63% at (145.4, 162.8) um), so it says nothing about sign-off's point.

The run was stopped at 03:38 so that the work could land within the session. The slice's detailed
route ran beside the top's global-route stage, with 2 to 3 GB of the machine's memory left, so we
set the top stage's OOM score to the highest, to have it ended first if memory ran out. Neither
ran out.

The top's crossbar
------------------

The crossbar's request path is the top's worst on both the placed and the globally routed top:
-340.4 ps before the placement repair and -336.2 ps on the global routes, at the registers that
carry a request to a slice. The global-route stage's setup repair left it at -233.4 ps, so the top
of this RTL misses setup by far on its global routes. In r52 the worst path read -250.3 ps before the global-route repair.
The record and pointer logic of DR56 lies on that path: the favoured request's tag compare and the
winner's mux ahead of the request registers, and the record writes, which decode each source's
tag from the slices' request pins in the same cycle. We did not read the path in full before the
run was stopped. Writing the records a cycle late, from registered copies of the requests and
grants, takes the decoders off the pins. The pointer's slow pace allows it, but the change needs
the bench and CI again and is not made.
