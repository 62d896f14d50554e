source $::env(FLOW_DIR)/load.tcl
read_db $out/4_2_stitched.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl
set_dont_use [get_lib_cells $dont_use_cells]

# BLOCK ROW AND CHANNELS
set layout [ord::get_db_block]
set dbu [$layout getDbUnitsPerMicron]
set obstacles {}
foreach inst [$layout getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
set blocks {}
foreach inst [$layout getInsts] {
  if {[[$inst getMaster] getName] in $hard_blocks} {
    lappend blocks [$inst getBBox]
  }
}
set blocks [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $blocks]
set channels {}
for {set index 1} {$index < [llength $blocks]} {incr index} {
  set west [lindex $blocks [expr {$index - 1}]]
  set east [lindex $blocks $index]
  lappend channels [expr {([$west xMax] + [$east xMin]) / 2}]
}

# CHANNEL REPEATERS
# A wire between the port strip below the slices and the strip above them would cross a slice on
# M7 for 265 um, where no buffer can stand. Each such net gets two buffers in the channel nearest
# its route, a third of the way up and two thirds of the way up, which drive the loads across the
# row; timing repair then sizes them and buffers the wires to and from the channel.
set repeaters 0
if {[llength $channels]} {
  set row_low [tcl::mathfunc::max {*}[lmap box $blocks {$box yMin}]]
  set row_high [tcl::mathfunc::min {*}[lmap box $blocks {$box yMax}]]
  set lower [expr {$row_low + ($row_high - $row_low) / 3.0}]
  set upper [expr {$row_low + 2.0 * ($row_high - $row_low) / 3.0}]
  set repeater [[ord::get_db] findMaster $repeater_cell]
  set clock_nets {}
  foreach clock_net [get_nets -of_objects [all_registers -clock_pins]] {
    dict set clock_nets [[sta::sta_to_db_net $clock_net] getId] 1
  }
  foreach net [$layout getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list $iterm $x $y]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [list [$box xMin] [$box yMin]]
      }
    }
    if {$driver eq {} || [dict exists $clock_nets [$net getId]]} {
      continue
    }
    lassign $driver driver_x driver_y
    set south [expr {$driver_y < $row_low}]
    set far {}
    set far_x 0
    foreach load $loads {
      lassign $load iterm x y
      if {($south && $y > $row_high) || (!$south && $y < $row_low && $driver_y > $row_high)} {
        lappend far $iterm
        set far_x [expr {$far_x + $x}]
      }
    }
    if {![llength $far]} {
      continue
    }
    set far_x [expr {$far_x / [llength $far]}]
    set best {}
    foreach channel $channels {
      set detour [expr {abs($channel - $driver_x) + abs($channel - $far_x)}]
      if {$best eq {} || $detour < [lindex $best 1]} {
        set best [list $channel $detour]
      }
    }
    set x [lindex $best 0]
    lassign [expr {$south ? [list $lower $upper] : [list $upper $lower]}] first second
    set source $net
    foreach y [list $first $second] {
      set buffer [odb::dbInst_create $layout $repeater channel_repeater_$repeaters]
      set output [odb::dbNet_create $layout channel_net_$repeaters]
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr {$x - [$repeater getWidth] / 2}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      set source $output
      incr repeaters
    }
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $source
    }
  }
}
puts "detail_place: $repeaters channel repeaters"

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
# Global placement and repair leave some cells over the slices and memories, on the top up to
# 81 um inside a slice's edge, beyond detailed placement's 27 um search, and legalization then did
# not end. Each such cell first moves just past the nearest edge of the block that has rows beyond
# it: its south or north edge, or a side that faces a channel.
set halo [expr {round($macro_halo * $dbu)}]
set core [$layout getCoreArea]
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
    set steps [list [list 0 [expr {[$obstacle yMin] - [$box yMax]}]] [list 0 [expr {[$obstacle yMax] - [$box yMin]}]]]
    set width [expr {[$box xMax] - [$box xMin]}]
    set west [expr {[$obstacle xMin] - $halo - $width}]
    set east [expr {[$obstacle xMax] + $halo}]
    foreach side [list $west $east] {
      if {$side < [$core xMin] || $side + $width > [$core xMax]} {
        continue
      }
      set clear 1
      foreach other $obstacles {
        if {$other ne $obstacle && $side + $width > [$other xMin] - $halo && $side < [$other xMax] + $halo
            && $y > [$other yMin] && $y < [$other yMax]} {
          set clear 0
        }
      }
      if {$clear} {
        lappend steps [list [expr {$side - [$box xMin]}] 0]
      }
    }
    set best [lindex $steps 0]
    foreach step $steps {
      if {abs([lindex $step 0]) + abs([lindex $step 1]) < abs([lindex $best 0]) + abs([lindex $best 1])} {
        set best $step
      }
    }
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation [expr {$origin_x + [lindex $best 0]}] [expr {$origin_y + [lindex $best 1]}]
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
