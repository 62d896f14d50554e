source $::env(FLOW_DIR)/load.tcl

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $threshold_voltages {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach macro $memory_macros {
  read_lef $platform/lef/$macro.lef
}
foreach block $hard_blocks {
  read_lef $::env(BUILD_DIR)/$block/$::env(BLOCK_VIEWS)/$block.lef
}
read_verilog $out/1_synth.v
link_design $design

# OUTLINE
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/make_tracks.tcl

write_db $out/2_1_outline.odb
