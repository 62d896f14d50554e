r33: setup repair at placement
==============================

Why
---

The placed slice read -100.4 ps at SS (TNS -11,805 ps, 351 endpoints, record r24) against the
placement target of -56 ps (5% of the 1.111 ns period). The top of record r28 (the RTL of
e2fd387, the flow of 4f98826) was never given a placement report in that run; its placed database,
read for this record by ``flow/report.tcl`` on the routed slice views of r30, gives -139.9 ps on
``clk`` (253 endpoints) against -56 ps. The README still gave the +8.1 ps of r14, an earlier top. Until this run the placement stage repaired only slew, capacitance and wire length
(``repair_design``); setup was first repaired in the tree stage, which brought the slice of r24 to
-28.2 ps after its tree.

The worst placed paths of the slice ran from the node register's parity bits through the byte
parity check into the rebase unit (74 endpoints), and from the node register into the top and
channel ports. The top's ran from the slices' outputs through the crossbar's arbiters into its
retry queues (201 endpoints, -139.9 ps) and inside the pad port (41, -92.6 ps).

Change
------

``flow/detail_place.tcl`` repairs setup (``repair_timing -setup -repair_tns 100 -setup_margin
0``) on the placement estimates, with ideal clocks and the flow's mode (scan enable free), after
``repair_design`` and before legalization; cells that the repair leaves over a block are moved off
it, as after ``repair_design``. The tree and route stages repair again on their own estimates.

Run
---

``make HOLD_SLICE=eco build/ite_slice/reports/4_place_timing.txt
build/ite_top/reports/4_place_timing.txt`` with this change, in a copy of the build folder, so
that the top was placed on the routed slice views of r30 and the slice's routed databases stayed
as they were. Synthesis of the slice ran again, since the RTL files of e2fd387 differ in the top's
modules, and wrote the same netlist byte for byte. Placement took 8 minutes for the slice and 6
for the top at 8 threads.

Repair at placement:

.. list-table::
   :header-rows: 1

   * - level
     - WNS before repair (flow's mode)
     - endpoints repaired
     - removed / resized / inserted / cloned
     - WNS after repair, before legalization
   * - ite_slice
     - -1,530.5 ps on a scan enable pin
     - 11,196
     - 106 / 275 / 39 / 63
     - -9.1 ps (1 endpoint, ``scan_out[0]``; RSZ-0062)
   * - ite_top
     - -225.2 ps
     - 432
     - 18 / 285 / 11 / 0
     - +0.2 ps

In the flow's mode the scan enable is timed as a free input, so the slice's repair began on the
enable's wires; its worst functional path read -40.1 ps after 1,200 of its moves. On the top, the
two rounds of cells moved off the slices and channel repeaters found 633 and 191 cells, and 28 and
2 nets, before the repair, and none after it.

Placement report (``flow/report.tcl``: SS 0.63 V 100 C, func mode, estimated parasitics, ideal
clocks, 5% OCV, 10% on the SRAMs, 30 ps of uncertainty):

.. list-table::
   :header-rows: 1

   * - figure
     - ite_slice before (r24)
     - ite_slice (this run)
     - ite_top before (r28, read again)
     - ite_top (this run)
   * - WNS on clk (ps)
     - -100.4
     - -17.8
     - -139.9
     - 0.0
   * - TNS on clk (ps), failing endpoints
     - -11,805, 351
     - -24.5, 3
     - -15,270, 253
     - 0, 0
   * - WNS on mesh_clk (ps)
     -
     -
     - 0.0
     - 0.0
   * - instances (no tap, fill, decap)
     - 99,860
     - 99,856
     - 60,112
     - 60,870
   * - standard-cell area (um2)
     - 14,715
     - 14,700.7
     - 9,146.0
     - 9,287.9
   * - SLVT share of instances
     - 19.8%
     - 20.0%
     - 0.0%
     - 0.4%

The slice's three misses are scan outputs of the top port (``u_top_port/xin_node[12]`` to
``scan_out[0]``: 92.5 ps clock-to-output, 65.7 ps through the port buffer, 51.8 ps of wire to the
pin, against the 222 ps that the port budget leaves the slice). Both levels are now within 5% of
the period at placement (-56 ps on ``clk``, -50 ps on ``mesh_clk``). The slice has 15,956 flops
and 8,147 buffers at placement; PVT_DEPTH stays 12.

The slice's figures before are read from r24's placed database by ``scripts/count_cells.py``.
Pictures: ``runs/images/ite_slice_place.png`` and ``runs/images/ite_top_place.png`` (this run).

What this does not change
-------------------------

The routed slice (r24 with its ECO passes) and the routed top (r28 with its ECO passes, r32) were
placed by the flow before this change, and their databases are held (``HOLD_SLICE``,
``HOLD_TOP``); their figures stand as recorded. A build from a clean checkout now places both
levels with this repair, and its tree, routes and ECO passes start from these placements, so its
routed figures can differ from r30 and r32. No routed run has been made from these placements.

Routing trial on these placements
---------------------------------

In the same copy of the build folder, the flow of eabbe08 at 4 threads (flow's own lines):

- slice: after the tree, setup +0.6 ps and hold -10.2 ps (TNS -813.6 ps); after the global route
  and its repairs, setup -6.6 ps (TNS -130.8 ps) and hold -9.3 ps (TNS -33.3 ps), against
  -8.6 ps and -10.0 ps for r24. Not routed in detail.
- top (on the slice views of r30): after the tree, setup -68.2 ps (TNS -264.2 ps) and hold
  -19.0 ps; the global route then stopped on GRT-0116 with 15 overflows (7 on M4, 7 on M6, 1 on
  M2) after 50 extra iterations. Not yet read for its cause.
