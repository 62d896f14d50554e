source $::env(FLOW_DIR)/load.tcl
read_db $out/3_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/dont_use.tcl

# PORT BUFFERS
# The mapper's buffers are taken out first, and timing-driven placement buffers the nets again
# from their placed loads.
remove_buffers
buffer_ports -inputs -outputs

# MESH REGISTERS AT THE EDGES
# On the top, each mesh register and the buffers between it and its pin are placed beside that pin
# and held FIRM through global placement, which otherwise left stage two up to 80 ps short of its
# output budget. Regions for them, beside the channel regions, made global placement diverge.
proc edge_chain {bterm} {
  set chain {}
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set net [$bterm getNet]
  for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
    set next {}
    foreach iterm [$net getITerms] {
      if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      return {}
    }
    set inst [lindex $next 0]
    lappend chain $inst
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return $chain
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return {}
    }
    if {$output} {
      set iterm [$inst getFirstInput]
    } else {
      set iterm [$inst getFirstOutput]
    }
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  }
  return {}
}

set held_cells {}
if {$design eq "ite_top"} {
  set layout [ord::get_db_block]
  set core [$layout getCoreArea]
  set edge_rows {west {} east {}}
  foreach row [$layout getRows] {
    set box [$row getBBox]
    set entry [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] == [$core xMin]} {
      dict lappend edge_rows west $entry
    }
    if {[$box xMax] == [$core xMax]} {
      dict lappend edge_rows east $entry
    }
  }
  set taken [dict create]
  foreach inst [$layout getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  foreach bterm [$layout getBTerms] {
    if {![regexp {^mesh_(in|out)_} [$bterm getName]]} {
      continue
    }
    set chain [edge_chain $bterm]
    if {$chain eq {}} {
      continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set east [expr {[$pin xMin] > [$core xMax]}]
    set width 0
    foreach inst $chain {
      incr width [[$inst getMaster] getWidth]
    }

    # Nearest row with room within 20 um of the edge
    set best {}
    foreach entry [dict get $edge_rows [expr {$east ? "east" : "west"}]] {
      lassign $entry row x0 y0 x1 y1
      set distance [expr {abs(($y0 + $y1) / 2 - $pin_y)}]
      if {$best ne {} && $distance >= [lindex $best 0]} {
        continue
      }
      set site [[$row getSite] getWidth]
      set x [expr {$east ? $x1 - $width : $x0}]
      set spans [expr {[dict exists $taken $y0] ? [dict get $taken $y0] : {}}]
      set moved 1
      while {$moved} {
        set moved 0
        foreach span $spans {
          lassign $span low high
          if {$x < $high && $x + $width > $low} {
            if {$east} {
              set x [expr {$x0 + ($low - $width - $x0) / $site * $site}]
            } else {
              set x [expr {$x0 + ($high - $x0 + $site - 1) / $site * $site}]
            }
            set moved 1
          }
        }
      }
      if {$x < $x0 || $x + $width > $x1 || abs($x - ($east ? $x1 - $width : $x0)) > 20000} {
        continue
      }
      set best [list $distance $row $x $y0]
    }
    if {$best eq {}} {
      error "global_place: no room at the edge for [$bterm getName]"
    }

    # Cells from the pin inwards
    lassign $best distance row x y
    set cursor [expr {$east ? $x + $width : $x}]
    foreach inst $chain {
      set size [[$inst getMaster] getWidth]
      if {$east} {
        set cursor [expr {$cursor - $size}]
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor $y
      $inst setPlacementStatus FIRM
      lappend held_cells $inst
      if {!$east} {
        set cursor [expr {$cursor + $size}]
      }
    }
    dict lappend taken $y [list $x [expr {$x + $width}]]
  }
  puts "global_place: [llength $held_cells] mesh cells held at the edges"
}

# SYNCHRONIZERS
# The wire from a synchronizer's first stage to its second, through the mapper's inverter, takes no
# repair buffer, since a buffer there eats the first stage's settling time. The repair inside
# timing-driven placement put one on the top's core reset synchronizer (record r50).
set held_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {sync_meta} [$inst getName]] || [$inst findITerm QN] eq "NULL"} {
    continue
  }
  set meta_net [[$inst findITerm QN] getNet]
  $meta_net setDoNotTouch 1
  incr held_nets
  foreach iterm [$meta_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
      [[[$iterm getInst] findITerm Y] getNet] setDoNotTouch 1
      incr held_nets
    }
  }
}
puts "global_place: $held_nets synchronizer nets held"

# GLOBAL PLACEMENT
set placement_options [list -timing_driven -density $place_density]
if {$place_routability} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options

# The mesh cells are released before detailed placement, which may then move any that the
# repair inside global placement resized.
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}

# SUPPLY CONNECTIONS
# Port and repair buffers join the supply nets by the rules that the power grid stage stored.
global_connect

write_db $out/4_1_global.odb
