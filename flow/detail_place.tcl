source $::env(FLOW_DIR)/load.tcl
read_db $out/4_2_stitched.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl
set_dont_use [get_lib_cells $dont_use_cells]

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

# CELLS OVER BLOCKS
# Global placement leaves some cells over the slices and memories, on the top up to 81 um inside
# a slice's edge, beyond detailed placement's 27 um search, and legalization then did not end.
# Each such cell first moves just past the nearer of the block's south and north edges, where
# rows are: the channels between slices are too narrow for rows.
set layout [ord::get_db_block]
set obstacles {}
foreach inst [$layout getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
set moved 0
foreach inst [$layout getInsts] {
  if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach obstacle $obstacles {
    if {$x <= [$obstacle xMin] || $x >= [$obstacle xMax] || $y <= [$obstacle yMin] || $y >= [$obstacle yMax]} {
      continue
    }
    set down [expr {[$obstacle yMin] - [$box yMax]}]
    set up [expr {[$obstacle yMax] - [$box yMin]}]
    lassign [$inst getLocation] origin_x origin_y
    if {-$down < $up} {
      $inst setLocation $origin_x [expr {$origin_y + $down}]
    } else {
      $inst setLocation $origin_x [expr {$origin_y + $up}]
    }
    incr moved
    break
  }
}
puts "detail_place: $moved cells moved off blocks"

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
