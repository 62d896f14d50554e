source $::env(FLOW_DIR)/load.tcl
read_db $out/2_floorplan.odb

# SUPPLY NETS
# The connection rules stored at the row step also cover the scan flops swapped in since.
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, M5 straps across them and M6 straps above. In a slice the M6
# straps are the block's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# UPPER GRID
# The default V6 and V8 arrays break the cut spacing rules, so those connections take the cut
# pitches that the deck accepts.
if {[llength $upper_straps]} {
  foreach {layer width spacing pitch offset} $upper_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# MEMORY MACROS
# The fakeram supply pins are M4 bars across the whole macro, reached from the M5 straps above.
set sparse_macros {}
foreach master $memory_macros {
  if {[lsearch -exact $dense_grid_macros $master] < 0} {
    lappend sparse_macros $master
  }
}
if {[llength $sparse_macros]} {
  define_pdn_grid -name memories -macro -cells $sparse_macros -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid memories -layers {M4 M5}
}
# Macros whose current crosses too long a stretch of their M4 bars to the core grid's straps get
# their own M5 straps 0.72 um apart, joined to the bars below and to the core grid's M6 straps.
# The straps keep their 0.12 um and the vias are added by the pitch, because on wider straps the
# via generator draws M4 pads as tall as the bars (96 nm), which the flow's deck flags (M4.W.3).
if {[llength $dense_grid_macros]} {
  define_pdn_grid -name dense_memories -macro -cells $dense_grid_macros -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid dense_memories -layer M5 -width 0.12 -spacing 0.072 -pitch 0.72 -offset 0.84
  add_pdn_connect -grid dense_memories -layers {M4 M5}
  add_pdn_connect -grid dense_memories -layers {M5 M6}
}

# HARDENED SLICES
if {[llength $hard_blocks]} {
  define_pdn_grid -name slices -macro -cells $hard_blocks -voltage_domains CORE -grid_over_boundary \
    -starts_with POWER
  foreach {layer width spacing pitch offset} $slice_straps {
    add_pdn_stripe -grid slices -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
  if {[llength $slice_straps]} {
    add_pdn_connect -grid slices -layers {M7 M8}
  }
}

pdngen

write_db $out/3_pdn.odb
