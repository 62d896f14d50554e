# LIBRARIES
# The first threshold voltage gives the flops, tie cells and port buffers.
set threshold_voltages {LVT RVT SLVT}
set memory_macros {fakeram7_64x256 fakeram7_256x32}
set hard_blocks {ite_slice}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
# Repair may size the scan flops (SDFH, rising edge) that the floorplan stage puts in.
set repair_dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}

# SYNTHESIS
# Mapped with all three threshold voltages, 39% of the top's instances came out SLVT, so the top is
# mapped without SLVT and timing repair takes SLVT cells where a path needs them.
set synth_threshold_voltages {LVT RVT}
# The slices are hardened, so the top is synthesized around an empty ite_slice.
set blackbox_modules {ite_slice}
set blackbox_parameters {PVT_DEPTH}
set keep_hierarchy 1
set flatten_modules {ite_sram_64x256 ite_sram_256x32 ite_clock_gate}
set abc_delay_ps 1111
set abc_driver_cell BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set pass_buffer_cell {BUFx2_ASAP7_75t_L A Y}

# FLOORPLAN
# Four slices of 167.292 x 264.24 um at a pitch of 179.28 um, which leaves channels of 11.988 um
# with rows for repeaters, a strip of port buffer rows below them and a 104.22 um strip above. At
# 82.62 um the pinned store's macros (47 um tall, against the north edge at the east end) left
# 34 um below them for slice 3's traffic to the hub, the mesh bus and the wires of the macros
# further east, and global route overflowed there by 610 on the horizontal layers (record r25).
set core_margin 2.16
set core_width 706.752
set core_height 375.03
set macro_halo 2.16
# The static drop of record r26 was worst on VSS, 2.33% against 2%, along the rail at y = 326.16 um,
# the lower edge of the pinned store macros' halo: the grid makes no M2-M5 vias on a rail that
# lies on a macro grid's edge, and that rail had none from x = 597 to 677 um but one between the
# macros, so the cells of the row below the halo drew their current along 40 um of M1 and M2.
# The rows stop one row further from a macro above or below (2.43 um), so no cell uses a rail
# on the halo's edge; the supply grid keeps the 2.16 um halo.
set row_halo_y 2.43
set row_min_width 4.0

# POWER GRID
# The drop analysis feeds a slice's current into the middle of each of its M6 supply pins, so the
# slices take M7 straps of their own at the core pitch, set from each slice's west edge to put a
# VDD strap 0.384 um west and a VSS strap 0.384 um east of its centre wherever the slice stands.
set slice_straps {M7 0.544 0.224 10.8 7.662}
# M7 straps over the rest of the core, then M8 and M9 straps of 1.6 um. M8 carries no signals in
# the top, so it takes four strap pairs to each pair on M9. In a drop probe on the floorplanned
# top, with 0.0985 W in each slice and nothing else and the sources at the bump points, the slice
# straps and the denser M8 took the worst slice drop from 3.38% to 1.08% on VDD and from 3.03% to
# 0.90% on VSS.
set grid_pin_layer M9
set upper_straps {
  M7 0.544 0.224 10.8 2.0
  M8 1.6 0.4 5.4 4.0
  M9 1.6 0.4 21.6 4.0
}
set dense_grid_macros {}

# CHANNEL REPEATERS
set repeater_cell BUFx6f_ASAP7_75t_L

# PLACEMENT
# The top's cells fill 3.5% of its core, so the density only sets how tightly the hub's clusters
# pack. At 0.70 the placer spread the hub in a streak across the strip and ended at 1.55 m of
# wire; at 0.60 it packed the clusters against the slices' north edge at 0.95 m, with the same
# slack after the placement repair, and a global route of the placement took 6 minutes against 25
# (record r37).
set place_density 0.60
# Routability-driven placement does not handle the port register regions: it reverted its snapshot
# round after round (ten rounds, overflow rising from 5,200 to 6,900), so the top is placed for wire
# length and timing.
set place_routability 0
set min_routing_layer M2
set max_routing_layer M7

# CLOCK TREE
# On the global routes of record r11 setup read 300 ps worse than after the tree, so the tree
# stage repairs with a margin.
set cts_setup_margin 50
# The mesh clock's registers stand at the west and east edges, so its tree has no leaf near the
# mesh's reset synchronizer and stage-one valid flop in the middle, and the builder hangs them on
# east and west leaves through 140 to 245 um of unrepeated wire; a channel gate's register at the
# foot of the channel between slices 0 and 1 ends 217 um of the channel's branch. Registers that
# far from their clock driver get repeated routes of their own (flow/cts.tcl).
set far_clock_distance 100.0

# ROUTING
set route_repair 1
