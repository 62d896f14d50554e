Gummite-ITE integration
=======================

The block (``ite_top``) is a hard macro of 711.072 x 379.35 um on ASAP7. It contains four copies
of the hardened slice (``ite_slice``, 167.292 x 264.24 um) in a row along the south edge, slice 0
at the west, with their lower left corners at x = 3.024 + 179.28 k um and y = 8.64 um, and the top
strip above them. These notes give what a chip team needs to place it and connect it. The port
behaviour is in the Gummite-ITE interface note and the design in the Gummite-ITE specification.
Layout figures come from the routed slice of run r30 and the routed top of run r32, which is
built around it, unless a row names another run.

Hand-off views
--------------

``make handoff`` writes the views of both final databases into ``build/handoff`` and lists each
file with its size, sha256, commit and run in ``runs/handoff_manifest.txt``. It fails when a view
is missing, empty or older than the final database of its level.

.. list-table::
   :header-rows: 1

   * - view
     - slice (``ite_slice/``)
     - block (``ite_top/``)
   * - GDS
     - ``ite_slice.gds``
     - ``ite_top.gds``, with the slice's layout merged in
   * - DEF
     - ``ite_slice.def``
     - ``ite_top.def``
   * - abstract LEF
     - ``ite_slice.lef``, M1 to M6 obstructed, supply pins on M6
     - ``ite_top.lef``, M1 to M9 obstructed, supply pins on M8 and M9
   * - netlist
     - ``ite_slice.v``, and ``ite_slice_physical.v`` with taps, decaps, fill and supply connections
     - ``ite_top.v`` and ``ite_top_physical.v``, each slice instantiated as module ``ite_slice``
   * - Liberty
     - ``ite_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``ite_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - SPEF
     - ``ite_slice.spef``
     - ``ite_top.spef``, the top's nets only
   * - SDC
     - ``ite_slice_func.sdc``, ``ite_slice_shift.sdc``
     - ``ite_top_func.sdc``, ``ite_top_shift.sdc``

Each Liberty model is written in a session of its own corner from the routed database and its
extraction, with the clocks propagated through the built tree, and its header states the corner.
Each input pin carries a ``max_transition``, the limit that sta's slew check reads on the pin's
net inside the block (320 ps at every pin on this kit), since ``write_timing_model`` writes none.
The models come from the flow variant of the constraints, which times the paths of both modes at
the functional clocks, without the port drivers. The slice's models are the ones the top was
built and signed off on (identical below the header). The kit has one set of extraction rules,
so one SPEF serves every corner. Each SDC is the committed constraints file as sign-off reads it
for that mode, written out after the extracted parasitics with the port budgets' reference pins
resolved.

Clocks and entry points
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin (north edge, M5)
     - func
     - shift
     - mean register arrival, SS / FF
   * - ``clk``
     - x = 354.060 um
     - 1.111 ns (900 MHz)
     - 10 ns
     - 730.2 / 494.4 ps
   * - ``mesh_clk``
     - x = 356.028 um
     - 1.000 ns
     - 10 ns
     - 340.3 / 236.8 ps

The arrivals are from the own clock tree check on r32. Inside a slice the clock enters at the
middle of its north edge (x = 83.532 um) and reaches its registers 346.0 ps later on average at
SS and 225.7 ps at FF (r30). The top's tree balances each slice's clock pin against that delay.

``mesh_clk`` is asynchronous to ``clk``. The two domains share no signal except through the reset
synchronizers, and scan_en, which is constant in both modes:

* ``rst_n`` enters ``u_reset/u_core_sync`` on ``clk`` and ``mesh_rst_n`` enters
  ``u_reset/u_mesh_sync`` on ``mesh_clk``. Each is a two-flop synchronizer without a reset of its
  own (first stage ``sync_meta``).
* The constraints bound each reset pin's path to its synchronizer by one period of its clock
  (``set_max_delay`` of 1,111 and 1,000 ps, clock latency ignored) and drop its hold check.
* The slices take the synchronized core reset on their ``rst_n`` pin and register it once more,
  so at the slice boundary the reset is an ordinary synchronous input.
* ``rst_n`` must be held low for at least 8 ``clk`` cycles, ``mesh_rst_n`` for 4 ``mesh_clk``
  cycles.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers, and the constraints
name a reference register for it. Inputs are driven by a BUFx4_ASAP7_75t_R and outputs load 5 fF.
The external delays are what we assume of each neighbour, for inputs and outputs alike.

.. list-table::
   :header-rows: 1

   * - link
     - ports
     - edge
     - clock
     - external delay (max / min)
   * - channel links
     - ``ch0_*`` to ``ch3_*``
     - south
     - ``clk``
     - 400 / 0 ps
   * - pad link and alarm
     - ``pad_*``
     - north
     - ``clk``
     - 550 / 0 ps
   * - ordering monitor
     - ``pmu_ord_*`` (outputs)
     - north
     - ``clk``
     - 550 / 0 ps
   * - mesh segment
     - ``mesh_in_*`` west, ``mesh_out_*`` east
     - west, east
     - ``mesh_clk``
     - 500 / 0 ps
   * - scan, chains 0 to 35
     - ``scan_in``, ``scan_out``
     - north
     - ``clk``
     - half the period / 0
   * - scan, chains 36 and 37
     - ``scan_in``, ``scan_out``
     - north corners
     - ``mesh_clk``
     - half the period / 0

A top that reuses the slice must keep to the slice's own budgets: 500 ps (45% of the cycle) on
every channel port and 889 ps (80%) on every north-edge port, so that each slice end keeps 222 ps.
The pin order of both levels is given in ``pins/ite_slice.pins`` and ``pins/ite_top.pins``, which
the floorplan stage places and the floorplan check compares with the routed layout. Each channel
pin of the block stands right under its slice's pin.

Scan
----

Every flop is a scan flop (SDFHx, rising edge). In shift mode ``scan_en`` is high, both clocks run
at 100 MHz, and the SRAM wrappers hold the macros' enables low.

.. list-table::
   :header-rows: 1

   * - chains
     - in
     - clock
     - flops per chain
     - ports
   * - 0 to 31
     - slice s holds chains 8s to 8s+7
     - ``clk``
     - 1,994 or 1,995
     - north edge, east of the clocks
   * - 32 to 35
     - top
     - ``clk``
     - 1,768 or 1,769
     - north edge, east of the clocks
   * - 36
     - top, mesh stage one
     - ``mesh_clk``
     - 291
     - north-west corner
   * - 37
     - top, mesh stage two
     - ``mesh_clk``
     - 289
     - north-east corner

The lengths are from the scan stitch reports of the slice of r24 (routed as r30) and of the top of
r28 (routed as r32). The chains are stitched after global placement. Each level's flops of one
clock are cut into stripes from west to east, one per chain, and each chain runs down the west
half of its stripe and back up the east half, so both ends lie near the ports. The two flops of a
synchronizer stay next to each other. Every chain ends in a buffer beside its last flop.

Note that a scan flop stores the inverse of its scan input, so a chain of odd length returns its
pattern inverted. The own scan shift check shifted every chain in simulation of the routed
netlists: 8 of 8 in the slice (r30) and 38 of 38 in the block with the slices' netlists (r32).

Power
-----

.. list-table::
   :header-rows: 1

   * - layer
     - slice
     - top
   * - M1, M2
     - rails under every row
     - rails under every row
   * - M5
     - straps 0.12 um at 5.4 um, and 1.08 um apart over the tag macros
     - as the slice
   * - M6
     - straps 0.288 um at 5.4 um, the slice's supply pins
     - as the slice
   * - M7
     -
     - straps 0.544 um at 10.8 um, set over each slice from its west edge so that a VDD and a VSS
       strap stand beside its centre
   * - M8
     -
     - straps 1.6 um at 5.4 um, supply only, pins in the abstract
   * - M9
     -
     - straps 1.6 um at 21.6 um, supply only, pins in the abstract

The sign-off drop analysis of the block is fed from bumps on the M9 straps, 297 per rail. The VDD
bumps stand at x = 8.16 + 21.6 i um and y = 20 + 40 j um (i = 0 to 32, j = 0 to 8), the VSS bumps
at x = 6.16 + 21.6 i um and y = 40 + 40 j um. Each is a 10 um pad fed at three points 4 um apart
along its strap. The chip's bumps must reach the M9 straps at least that densely. The slice is fed
only through its M6 pins.

.. list-table::
   :header-rows: 1

   * - result
     - figure
     - run
   * - power at TT, workload run, func mode
     - slice 98.4 mW, block 449.2 mW
     - r30, r32
   * - static drop, block (limit 2%)
     - 1.34% on VDD, 1.07% on VSS
     - r32
   * - static drop, slice (limit 0.5%)
     - 0.56% on each rail, at the tag macros (missed)
     - r30
   * - static drop, both levels (limit 2.5%)
     - 1.91% on VDD, 1.63% on VSS
     - r29

.. list-table:: Macro power (requirement figures)
   :header-rows: 1

   * - macro
     - each
     - count
     - total
   * - fakeram_256x64 (node data)
     - 4 mW
     - 32, 8 per slice
     - 128 mW
   * - fakeram7_64x28 (tags)
     - 1 mW
     - 16, 4 per slice
     - 16 mW
   * - fakeram7_64x256 (pinned store)
     - 6 mW
     - 2
     - 12 mW
   * - fakeram7_256x32 (root-update log)
     - 2 mW
     - 1
     - 2 mW

Keep-outs and halos
-------------------

* Every macro, in the slice and in the top, has a 2.16 um halo free of standard cells (checked on
  the placed slice by the floorplan check).
* In the top the rows stop 2.43 um from a macro above or below, so that no cell sits on a rail at
  the edge of a macro's supply grid.
* The slices stand 11.988 um apart. The channels carry the top's straps, its clock and the
  repeaters of the wires between the port strip and the hub.
* The slice's abstract obstructs M1 to M6 over its whole area (check_lef_cover passes on the
  hand-off abstract), so the top crosses a slice on M7 only. The block's abstract obstructs M1 to
  M9 over the whole die.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - level
     - signal routing
     - pins
     - supply only
   * - slice
     - M2 to M6
     - M5 on the north and south edges
     - none above M6
   * - top
     - M2 to M7
     - M5 on the north and south edges, M4 on the west and east edges
     - M8, M9

SRAM views
----------

Every fakeram Liberty view is typical only (0.7 V, 25 C), and it is used at SS and FF as well.
The constraints therefore derate every SRAM delay and check by 10% each way (read 240 ps, setup
and hold 55 ps). Every timing figure on a path through an SRAM macro, and every arc through one in
the hand-off models, is an estimate until the memory release gives views at each corner.

Known limits of this release
----------------------------

Nothing is signed off. The open list in the Status section of the Gummite-ITE readme gives each
open item with its figure and run. Those that matter most to an integrator:

* The slice misses setup by 39.8 ps at SS (11 endpoints) and hold by 13.2 ps at FF (303
  endpoints) at its own sign-off (r30). Flat timing of both levels (r32 with the slice of r30)
  reads the same setup miss inside the slices and no hold miss inside them at FF.
* At the top, 786 of 7,084 ``clk`` pins lie outside 5% of the period of the mean at SS (r32), the
  latest the rebase walk's and pinned store's registers. The sign-off clock check, which bounds
  the registers on port paths, passes (r32).
* The top has 14 pins over the 320 ps slew limit at SS, 18 at TT and 23 at FF (r32).
* The slice's static drop is 0.56% against 0.5% (r30).
* The top's GDS of r32 holds the slice's GDS as it was streamed before the slice was last
  finished again (record r34). The slice's final database was the same both times.
