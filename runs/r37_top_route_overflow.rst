r37: the top's global route overflow on the placement of r33
============================================================

Why
---

The top placed in record r33 (setup repair at placement, density 0.70) went through its tree stage
and then stopped in global route:

.. code-block:: text

   M2   1608361   623773   38.78%   1 / 0 / 1
   M4   2349608   743722   31.65%   1 / 0 / 7
   M6   1994737   497078   24.92%   1 / 0 / 7
   Total 12962077 3214658  24.80%   3 / 0 / 15
   [ERROR GRT-0116] Global routing finished with congestion.

Diagnosis
---------

All 15 overflows lie in one column of cells, x = 596.22 to 596.79 um and y = 302.7 to 313.5 um,
each over its capacity by one (12 to 21 horizontal tracks a cell). That column holds the core
grid's M5 strap pair (VSS at 596.40 um, VDD at 596.59 um) with a stack of M2 to M5 vias on every
row, which takes horizontal tracks on M2 and M4, and an M6 strap every 5.4 um. Around it lie the
refresh hash unit's multiplier (359 cells in a 5 x 16 um window) and, just north-east, the lower
left corner of the pinned store's ``u_high`` macro, whose pins are on its west edge.

The picture (``runs/images/ite_top_tree_overflow.png``, made by ``scripts/placement_picture.py``
with ``--window 540 270 700 379.35 --mark '(^|/)hold[0-9]+$' --congestion`` on the tree stage's
database) shows the tree stage's hold buffers in yellow: they crowd the west and south edges of
``u_high``, and the overflow cells (magenta frames) lie where their wires into the macro's west
pins cross the strap column through the multiplier. The tree stage inserted 7,188 hold buffers
(RSZ-0032); before repair, hold read -108.0 ps at ``u_pinned_store/u_high.u_macro/wd_in[8]``,
because the pinned store's macro clocks arrive about 160 ps after the registers that feed them
(FF: ``u_pinned_store/node[240]`` clocked at 462.6 ps, ``u_low.u_macro/clk`` at 622.2 ps through
two long clock wires of 74.2 and 78.5 ps).

A global route of the same placement before the tree (``global_route -allow_congestion`` on
``4_place.odb``, the stage's own obstructions and layer adjustments) ended with no overflow, after
35 extra iterations and 24 min 36 s, on 1.94 m of wire. So the tree stage's additions, above all
the hold buffers at the pinned store, cause the overflow, and the dense placement leaves the router
little room to go round them.

Placement density
-----------------

The placement picture of r33 showed the hub spread in a long streak across the strip. Placed again
at a density of 0.60, with the same netlist, floorplan and flow:

.. list-table::
   :header-rows: 1

   * - density
     - HPWL after global placement
     - WNS after placement repair (estimates)
     - global route before the tree
   * - 0.70 (r33)
     - 1.555 m
     - 0.0 ps
     - no overflow, 35 extra iterations, 24 min 36 s, 1.94 m
   * - 0.60
     - 0.953 m
     - +0.3 ps
     - no overflow, 14 extra iterations, 6 min 12 s, 1.41 m

At 0.60 the placer packed the hub's clusters against the slices' north edge
(``runs/images/ite_top_place_density60.png``). The top now places at 0.60.

Fix and what is open
--------------------

- The density change is in ``flow/ite_top.cfg.tcl``.
- The cause, the pinned store's late macro clocks, belongs to the top's clock tree. Its macro
  clock pins are to join the designed tree, balanced with the registers that feed them, so that
  the tree stage needs few hold buffers there.
- Neither change has been through the tree stage and global route yet: the overflow is closed only
  when a global route after the tree ends without it.
