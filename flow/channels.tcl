# BLOCK ROW AND CHANNELS
# The channels between the hardened blocks hold rows for repeaters only in effect: a cell that
# stands there and talks to a cell in another channel needs a horizontal wire over a slice, where
# the top has no horizontal layer, and the global router took such a wire around through the port
# strip (555 ps on the core reset in a trial). Cells left over a block therefore move north or
# south, never into a channel, and each net across the row gets its repeaters in one channel.
proc block_row {} {
  set layout [ord::get_db_block]
  set blocks {}
  set obstacles {}
  foreach inst [$layout getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend obstacles [$inst getBBox]
      if {[$master getName] in $::hard_blocks} {
        lappend blocks [$inst getBBox]
      }
    }
  }
  set blocks [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $blocks]
  set channels {}
  for {set index 1} {$index < [llength $blocks]} {incr index} {
    set west [lindex $blocks [expr {$index - 1}]]
    set east [lindex $blocks $index]
    lappend channels [expr {([$west xMax] + [$east xMin]) / 2}]
  }
  set low 0
  set high 0
  if {[llength $blocks]} {
    set low [tcl::mathfunc::max {*}[lmap box $blocks {$box yMin}]]
    set high [tcl::mathfunc::min {*}[lmap box $blocks {$box yMax}]]
  }
  return [dict create obstacles $obstacles blocks $blocks channels $channels low $low high $high]
}

# CELLS OVER BLOCKS
# Global placement and repair leave some cells over the slices and memories, on the top up to
# 81 um inside a slice's edge, beyond detailed placement's 27 um search, and legalization then did
# not end. Each such cell first moves just past the nearer of the block's south and north edges.
# Over the memories too, unless only the hardened blocks are named.
proc move_off_blocks {row {which obstacles}} {
  set layout [ord::get_db_block]
  set moved 0
  foreach inst [$layout getInsts] {
    if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach obstacle [dict get $row $which] {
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
  return $moved
}

# CHANNEL REPEATERS
# A net whose driver stands on one side of the block row and some loads on the other would cross
# a slice on M7 for 265 um, where no buffer can stand. Those loads move behind two repeaters in the
# channel nearest them, a third and two thirds of the way up the row, one pair for each channel
# that the loads need. With one channel for a whole net, a net to the port gates of three slices
# ran 345 um along the port strip on M2 and reached 1,247 ps of slew (record r26). A clock net
# keeps one channel for all its loads, the one of the shortest route to their mean, since the tree
# stage balances each clock repeater's registers as one group. Nets of the kind given (SIGNAL or CLOCK) are taken,
# except those listed in skip; the first repeater of each pair is returned.
set repeater_counts {}
proc add_channel_repeaters {row kind master_name prefix {skip {}}} {
  set layout [ord::get_db_block]
  set channels [dict get $row channels]
  set low [dict get $row low]
  set high [dict get $row high]
  set first_repeaters {}
  if {![llength $channels]} {
    return $first_repeaters
  }
  set lower [expr {$low + ($high - $low) / 3.0}]
  set upper [expr {$low + 2.0 * ($high - $low) / 3.0}]
  set master [[ord::get_db] findMaster $master_name]
  set count [expr {[dict exists $::repeater_counts $prefix] ? [dict get $::repeater_counts $prefix] : 0}]
  foreach net [$layout getNets] {
    if {[$net getSigType] ne $kind || [dict exists $skip [$net getId]]} {
      continue
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list $iterm $x $y]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [list [$box xCenter] [$box yCenter]]
      }
    }
    if {$driver eq {}} {
      continue
    }
    lassign $driver driver_x driver_y
    if {$driver_y >= $low && $driver_y <= $high} {
      continue
    }
    set south [expr {$driver_y < $low}]
    set far {}
    set far_x 0
    foreach load $loads {
      lassign $load iterm x y
      if {($south && $y > $high) || (!$south && $y < $low)} {
        lappend far [list $iterm $x]
        set far_x [expr {$far_x + $x}]
      }
    }
    if {![llength $far]} {
      continue
    }
    set far_x [expr {$far_x / [llength $far]}]
    set groups {}
    foreach load $far {
      lassign $load iterm x
      set best {}
      foreach channel $channels {
        if {$kind eq "SIGNAL"} {
          set cost [list [expr {abs($channel - $x)}] [expr {abs($channel - $driver_x)}]]
        } else {
          set cost [list [expr {abs($channel - $driver_x) + abs($channel - $far_x)}] 0]
        }
        if {$best eq {} || [lindex $cost 0] < [lindex $best 1] - 1
            || (abs([lindex $cost 0] - [lindex $best 1]) <= 1 && [lindex $cost 1] < [lindex $best 2])} {
          set best [list $channel {*}$cost]
        }
      }
      dict lappend groups [lindex $best 0] $iterm
    }
    dict for {x far} $groups {
      set source $net
      foreach y [expr {$south ? [list $lower $upper] : [list $upper $lower]}] {
        set name ${prefix}_$count
        set buffer [odb::dbInst_create $layout $master $name]
        set output [odb::dbNet_create $layout ${name}_out]
        $output setSigType $kind
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        if {$source eq $net} {
          lappend first_repeaters $name
        }
        set source $output
        incr count
      }
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $source
      }
    }
  }
  dict set ::repeater_counts $prefix $count
  return $first_repeaters
}
