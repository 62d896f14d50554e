r50: the top's tree stage with late parts fed from higher up, and both levels on global routes
===============================================================================================

We built both levels in an empty folder on a new machine, to judge the tree-stage change of record
r49 at the top and the slice RTL with the keep-bit clear slots (DR54) at the slice. Every stage
ran at the flow's thread counts beside bench runs. The top was built on the slice's tree-stage
views of commit 208662d and held them (``HOLD_SLICE=tree``) while the slice was rebuilt.

.. list-table::
   :header-rows: 1

   * - stage
     - slice, 208662d
     - slice, 2d69503 (DR54, DR55)
     - top, 208662d with the flow of 0884a93
   * - synthesis to the tree stage
     - 17 min
     - 17 min
     - 26 min after the slice's views
   * - detailed placement, setup before / after repair
     - -106.0 / +0.65 ps
     - -141.3 / +0.9 ps (worst before repair at a tag macro address)
     -
   * - tree stage, setup / hold (FF)
     - +0.2 / +9.7 ps
     - 0.0 / +9.0 ps
     - +11.6 / +9.7 ps, 5,266 hold buffers, 1,010 s
   * - global route, before repair
     -
     - -65.8 / -29.7 ps, no overflow
     - -135.6 / -67.3 ps, no overflow
   * - global route, after repair
     -
     - +3.2 / +2.1 ps, 1,368 s
     - -39.1 ps (TNS -1,075 ps) / +1.4 ps, 3,482 s

The top's tree stage
--------------------

The late parts now end within 5 ps of the mean at SS (``5_cts_clocks.txt``)::

    row_clock_1_east_repeater_1: 3 registers at 809.0 ps, 725.8 ps fed 4 buffers further up, mean 724.6 ps
    row_clock_2_east_repeater_1: 2 registers at 818.2 ps, 729.4 ps fed 4 buffers further up, mean 724.9 ps
    row_clock_2_west_repeater_1: 1 registers at 827.6 ps, 724.8 ps fed 4 buffers further up, mean 724.8 ps
    row_clock_0_west_repeater_1: 56 registers at 737.0 ps, 727.4 ps fed 1 buffers further up, mean 724.2 ps

Hold read -119.4 ps before the tree stage's repair (r49: -155.3 ps) and +9.7 ps after it, where r49
was left at -52.1 ps with 514 buffers. This repair placed 5,266 hold buffers, nearly all on scan
inputs (643 in the refresh, 578 in the crossbar, 239 in the pad port) and 288 on mesh data inputs.
The top's global-route stage then took 58 minutes against 100 in r48.

Not explained yet: the top's setup stood at +24.4 ps after the global-route stage's setup repair
and at -39.1 ps at the end of the stage, after the second slew repair, the incremental routes and
two hold rounds (82 and 57 buffers). The worst path was not read in this run.

Synchronizer nets
-----------------

The first try of the top stopped at the scan stitch::

    scan: synchronizer stage u_reset/u_core_sync/sync_meta$_DFF_P_ feeds 0 flops

Timing-driven global placement had put a repair buffer (``place31250``) between the core reset
synchronizer's two stages. Global placement now holds the nets between the stages (four on the
top, none in the slice), and the stitch lifts the hold for the second stage's scan input alone,
since odb refuses a new pin on a held net (``ODB-0373`` on the second try).

The rtl check
-------------

The sign-off rtl check, run alone on the slice of 2d69503 after global route with a configuration
kept outside the repository, still finds the 84 channel-port registers of r48 (``84 of 20401
registers' next states differ``, 449 s), so DR55 did not remove the cause. Four registers of the
netlist had no partner in the RTL (``u_pvt.fetch_node[22]``, ``[23]``, ``u_pvt.table_pad_node[22]``,
``[23]``). On the power-grid database, before tie cells, the same check found 16,384 registers
differing and is of no use there. The cause and its mend are in DR55: the check
passed (517 s) against this netlist with a copy of the RTL that selects the writeback line as the
netlist does, and on a placed slice of the mended RTL (580 s).

Not run: detailed routes, ECO passes, finish and sign-off of either level.
