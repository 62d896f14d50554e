set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)
source $::env(CONFIG)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# LIBERTY AT SS AND FF
source $::env(FLOW_DIR)/corners.tcl

# ROUTED DATABASE WITH ITS EXTRACTED PARASITICS
read_db $out/6_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/dont_use.tcl
foreach corner {SS FF} {
  read_spef -corner $corner $out/reports/6_route.spef
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# CELLS AS ROUTED
# Every placed cell is locked through the repair and its legalization, so that only new and resized
# cells move and the routes of the others stand.
set layout [ord::get_db_block]
set dbu [$layout getDbUnitsPerMicron]
set routed {}
set locked {}
foreach inst [$layout getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# REPAIR
# The routed wires load some drivers more than their estimates did, so slew and capacitance are
# repaired first, with the margins of the earlier stages. Hold is repaired to 10 ps past zero at FF,
# as at the tree stage, and setup on the paths that miss.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -hold -hold_margin 10
repair_timing -setup -repair_tns 100

# A resized cell may no longer fit where it stood, so it is legalized with the new ones. Each cell
# that moves keeps a site free on either side, for the router's access to its neighbours' pins
# (this alone did not cure DRT-1231 in record r21).
set moving {}
foreach inst [$layout getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name]} {
    lappend moving $name
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $routed $name] 0]} {
    $inst setPlacementStatus PLACED
    lappend moving $name
  }
}
set patterns [lmap name $moving {string map {[ \\[ ] \\] * \\* ? \\?} $name}]
set_placement_padding -instances [get_cells $patterns] -left 1 -right 1
source $::env(FLOW_DIR)/channels.tcl
set row [block_row]
puts "eco: [move_off_blocks $row blocks] repair cells moved off the slices"
if {[llength [dict get $row channels]]} {
  set repeated [add_channel_repeaters $row SIGNAL $repeater_cell eco_repeater]
  puts "eco: [llength $repeated] nets across the block row take channel repeaters"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# NETS TO ROUTE AGAIN
# Every signal and clock net loses its wires and is routed again from new guides. Routing only the
# nets of changed cells and of the cells beside them stopped three times with DRT-1231 (a pin
# without access point) on flops that the repair had not touched, once their untouched nets were
# ripped up in a later iteration (record r21); a route of the whole layout found access to every pin.
set changed 0
foreach inst [$layout getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $routed $name] || [dict get $routed $name] ne $now} {
    incr changed
  }
}
set destroyed 0
foreach net [$layout getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $changed cells new or changed, $destroyed routed nets to route again"

# ROUTE
# The guides are made again for every net with the adjustments of the global route stage.
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $min_routing_layer] getRoutingLevel]
set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
if {![info exists route_adjustments]} {
  set route_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.15 M6 0.1 M7 0.1}
}
foreach {layer adjustment} $route_adjustments {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level >= $lowest && $level <= $highest} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -congestion_report_file $out/reports/6_2_eco_congestion.rpt
detailed_route -output_drc $out/reports/6_2_eco_drc.rpt -verbose 1
if {![design_is_routed -verbose]} {
  error "eco: nets left unrouted"
}
write_db $out/6_2_eco.odb
