# LIBRARIES
# The first threshold voltage gives the flops, tie cells and port buffers.
set threshold_voltages {LVT RVT SLVT}
set memory_macros {fakeram_256x64 fakeram7_64x28}
set hard_blocks {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}

# SYNTHESIS
set synth_threshold_voltages {LVT RVT SLVT}
set blackbox_modules {}
set blackbox_parameters {}
set keep_hierarchy 1
set flatten_modules {ite_sram_256x64 ite_sram_64x28 ite_clock_gate}
set abc_delay_ps 1111
set abc_driver_cell BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set pass_buffer_cell {BUFx2_ASAP7_75t_L A Y}

# FLOORPLAN
# Core sized for 53% utilization of cells, taps and macros on the routed slice, from 12,430 um2 of
# cells at synthesis, 970 um2 more for scan and 20% for repair, the tree and the macro hold buffers.
set core_margin 2.16
set core_width 162.972
set core_height 259.92
set macro_halo 2.16
set row_min_width 4.0

# POWER GRID
set grid_pin_layer M6
set upper_straps {}
# The tag macros (3.55 mW each on 14.6 x 6 um at sign-off, the specification's 1 mW included) drew
# 1.02% of drop through their M4 bars to the core grid's M5 straps 5.4 um apart (record r18), and
# 0.56% with M5 straps of their own 1.08 um apart (record r24). The drop analysis feeds a macro's
# current in at the middle of its bars, so the V4 cuts under the middle straps carry most of it.
# The straps now stand 0.72 um apart, which takes the drop that scripts/grid_drop.tcl estimates on
# the placed slice from 0.60% to 0.46%, and leaves 440 of the 700 free M5 tracks over the four.
set dense_grid_macros {fakeram7_64x28}

# PLACEMENT
set place_density 0.62
# Routability-driven placement does not handle the port register regions: with them it reverted
# its snapshot and then stopped on a divergence (GPL-0307), so the slice is placed for wire length
# and timing.
set place_routability 0
set min_routing_layer M2
set max_routing_layer M6

# CLOCK TREE
set cts_setup_margin 0

# ROUTING
set route_repair 1
