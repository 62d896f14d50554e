r38: fitting a clean run into six hours
=======================================

Why
---

A clean ``make signoff`` rebuilds both levels from synthesis to sign-off. From the stage times
recorded so far it would take 10 to 12 hours, one level after the other:

.. list-table::
   :header-rows: 1

   * - stage
     - slice
     - top
   * - synthesis, floorplan, grid, placement
     - 15 min (this record's trial)
     - 10 min
   * - tree stage
     - 13 min
     - 1 to 3 h (r33: 2 h 37 min, 7,188 hold buffers)
   * - global route and its repairs
     - 25 min
     - 35 to 50 min
   * - detailed route
     - 58 to 62 min, 34 to 42 GB
     - 75 to 83 min, 21 to 23 GB
   * - ECO pass with its whole route
     - 70 min, 41.8 GB
     - 74 to 109 min a pass, two passes
   * - finish, GDS, views
     - 15 min
     - 13 min
   * - sign-off run
     - 51 min
     - 74 to 77 min

Changes
-------

- The top's stages up to its detailed route read the slice's views after its tree
  (``SLICE_VIEW_STAGE = cts``, the default); its ECO, finish, clock slew check and views read the
  routed ones. The tree-stage abstract had its small per-layer obstructions at the die's corner,
  which widened the bloated obstructions by 2.16 um; they now stand at the core's corner. Written
  again from the slice of r30 at its tree stage, the abstract has no line of difference from the
  routed one (``diff``), so the top routes against the pins and obstructions that the routed
  slice will have.
- ``make signoff`` builds the slice to sign-off and the top to GDS in one make with two jobs, then
  runs the top's sign-off beside the own simulation checks, then the own layout checks.
- The top's finish reads its first ECO pass (about 75 to 110 minutes saved).
- Every step's wall time, peak memory and exit status go to ``build/stage_times.txt``, which the
  record of the clean run will quote.

Route memory
------------

The slice's detailed route peaked at 37.8 GB at 8 threads (r24) and 41.0 GB in r34. Run again on
the global routes of r33 at 4 threads, it had reached 25.9 GB at 40% of its first iteration when
it was stopped (to keep the machine for other runs), against 34.2 GB at the end of the first
iteration at 8 threads. Memory grows with the routed part of the layout, not with the thread
count, so fewer threads do not let the two levels' routes overlap on this machine (47 GB). The
cause has not been found. Until it is, the detailed routes and ECO passes of both levels take one
lock (``flock`` on ``build/route.lock``), so that they never run at the same time; a stage's time
in ``build/stage_times.txt`` includes its wait for the lock.

Not done
--------

- No clean run has been made. The top's tree stage still takes hours while it inserts thousands of
  hold buffers at the pinned store (r37), and the slice's and top's whole routes in the ECO still
  run at their full length.
- Routing only the nets that an ECO changes stopped on DRT-1231 in records r21 and r29; retrying
  with the wires of the named pin's nets taken off as well has not been tried.
