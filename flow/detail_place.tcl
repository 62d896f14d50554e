source $::env(FLOW_DIR)/load.tcl
read_db $out/4_2_stitched.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/dont_use.tcl

# CELLS OVER BLOCKS AND CHANNEL REPEATERS
# The repeaters go in before repair as well as after it, so that repair buffers each side of the
# block row apart; buffered first, a reset net that fed both sides crossed the row twice.
source $::env(FLOW_DIR)/channels.tcl
set row [block_row]
set clock_nets {}
foreach clock_net [get_nets -of_objects [all_registers -clock_pins]] {
  dict set clock_nets [[sta::sta_to_db_net $clock_net] getId] 1
}
proc cross_row {row clock_nets} {
  puts "detail_place: [move_off_blocks $row] cells moved off blocks"
  if {[llength [dict get $row channels]]} {
    set repeated [add_channel_repeaters $row SIGNAL $::repeater_cell channel_repeater $clock_nets]
    puts "detail_place: [llength $repeated] nets across the block row take channel repeaters"
  }
}
cross_row $row $clock_nets

# ELECTRICAL REPAIR
repair_tie_fanout -separation 5 [get_lib_pins */[join $tie_low_cell /]]
repair_tie_fanout -separation 5 [get_lib_pins */[join $tie_high_cell /]]
estimate_parasitics -placement
# On the top, wires over 100 um are split by buffers.
if {$design eq "ite_top"} {
  repair_design -max_wire_length 100
} else {
  repair_design
}
cross_row $row $clock_nets

# SETUP REPAIR
# Setup is repaired on the placement estimates with ideal clocks before legalization, so that the
# placed design that the tree stage reads is the one whose slack the placement report gives; the
# tree and route stages repair again on their own estimates. Cells that the repair leaves over a
# block are moved off it, as after repair_design.
repair_timing -setup -repair_tns 100 -setup_margin 0
cross_row $row $clock_nets

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring

# PORT REGISTER STRIPS
# check_placement cannot judge the regions on the top. Its region test indexes its table of rows by
# the absolute row number, and the top has rows only in the port strip and above the slices (226 of
# 1,219), so any region cell above the 226th row stops it with a vector range error. The strips are
# checked here instead, and then dropped, since later legalization needs no regions.
set block [ord::get_db_block]
set outside 0
foreach group [$block getGroups] {
  set strip [lindex [[$group getRegion] getBoundaries] 0]
  foreach inst [$group getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$strip xMin] || [$box yMin] < [$strip yMin]
        || [$box xMax] > [$strip xMax] || [$box yMax] > [$strip yMax]} {
      puts "[$inst getName] lies outside [$group getName]"
      incr outside
    }
  }
}
if {$outside} {
  error "detail_place: $outside port registers outside their strips"
}
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
check_placement -verbose

# SUPPLY CONNECTIONS
global_connect

write_db $out/4_place.odb
