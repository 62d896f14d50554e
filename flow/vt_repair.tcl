# REPAIR BY THRESHOLD VOLTAGE ALONE
# The platform's LVT, RVT and SLVT cells of one function and size have the same footprint and pins,
# so swapping one for another leaves every routed wire as it is: the routed database needs no new
# route, only a new GDS. An ECO pass tries these swaps first; only what they cannot mend takes the
# repairs that add or resize cells, and with them a whole route.

# A cell's flavours, fastest first: SLVT, LVT, RVT.
set vt_suffixes {_SL _L _R}
proc vt_base {master_name} {
  if {[regexp {^(.*_ASAP7_75t)(_SL|_L|_R)$} $master_name -> base suffix]} {
    return [list $base $suffix]
  }
  return {}
}
proc vt_allowed {master_name} {
  set lib_cell [get_lib_cells -quiet */$master_name]
  if {$lib_cell eq ""} {
    return 0
  }
  # Scan flops are kept from synthesis and repair, which must add none; a flop that is there already
  # may still change flavour.
  return [expr {![get_property [lindex $lib_cell 0] dont_use] || [string match SDFH* $master_name]}]
}
# The next flavour in the given direction (faster or slower), or "" at the end of the list.
proc vt_step {master_name direction} {
  set parts [vt_base $master_name]
  if {$parts eq ""} {
    return ""
  }
  lassign $parts base suffix
  set index [lsearch $::vt_suffixes $suffix]
  set step [expr {$direction eq "faster" ? -1 : 1}]
  for {set i [expr {$index + $step}]} {$i >= 0 && $i < [llength $::vt_suffixes]} {incr i $step} {
    set name $base[lindex $::vt_suffixes $i]
    if {[vt_allowed $name]} {
      return $name
    }
  }
  return ""
}
proc vt_swap {cell master_name} {
  replace_cell $cell [lindex [get_lib_cells */$master_name] 0]
}

# Pins over their slew limit at the slow corner, read from the checker's own report.
proc slew_violators {} {
  set text [sta::with_output_to_variable report {
    report_check_types -max_slew -violators
  }]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# SLEW: the driver of a net whose loads read over the limit goes to a faster flavour while that
# helps. Clock nets are left to the clock edits.
proc vt_repair_slew {limit} {
  set swapped 0
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [llength [get_property $driver clocks]]} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    while {[get_property $pin slew_max] > $limit} {
      set faster [vt_step [get_property $cell ref_name] faster]
      if {$faster eq ""} {
        break
      }
      vt_swap $cell $faster
      incr swapped
    }
  }
  return $swapped
}

# SETUP: on each path that misses setup at the slow corner by less than the margin, the cells of
# its data path go to a faster flavour, one at a time from the start, until the path meets the
# margin. A swap that takes the hold slack at any pin of the cell under the guard is undone. The
# resizer's own swap is not used: it destroys the wires of the nets that it touches.
proc cell_hold_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc path_plans {delay margin} {
  # The paths are read in full before any other query, since a timing update, which a swap or a
  # pin's clocks can start, invalidates them.
  set raw {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
    lappend raw [list [get_full_name [get_property $path endpoint]] $pins]
  }
  set plans {}
  foreach entry $raw {
    lassign $entry endpoint_name pin_names
    set cells {}
    foreach pin_name $pin_names {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq "" || [get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} {
        continue
      }
      if {[llength [get_property $pin clocks]]} {
        continue
      }
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    set endpoint [get_pins -quiet $endpoint_name]
    if {$endpoint eq ""} {
      set endpoint [get_ports $endpoint_name]
    }
    lappend plans [list $endpoint $cells]
  }
  return $plans
}
proc vt_repair_setup {margin guard {rounds 20}} {
  set swapped 0
  for {set round 0} {$round < $rounds && [sta::worst_slack_cmd max] < $margin} {incr round} {
    set progress 0
    foreach plan [path_plans max $margin] {
      lassign $plan endpoint cells
      foreach cell_name $cells {
        if {[get_property $endpoint slack_max] >= $margin} {
          break
        }
        set cell [get_cells $cell_name]
        set before [get_property $cell ref_name]
        set faster [vt_step $before faster]
        if {$faster eq ""} {
          continue
        }
        vt_swap $cell $faster
        if {[cell_hold_slack $cell] < $guard} {
          vt_swap $cell $before
          continue
        }
        incr swapped
        set progress 1
      }
    }
    if {!$progress} {
      break
    }
  }
  return $swapped
}

# HOLD: on each path that misses hold at the fast corner, the cells of its data path (the launching
# flop's too) whose setup slack leaves room go to a slower flavour, one at a time from the endpoint
# back, until the path meets the margin. On the routed slice of r42 the three hold misses ran from
# a flop through two RVT hold buffers to a scan input, so only the flop could change. A swap that
# takes the setup slack at any pin of the cell under the guard is undone; every path through the
# cell passes one of its pins.
proc cell_setup_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc vt_repair_hold {margin guard {rounds 20}} {
  set swapped 0
  for {set round 0} {$round < $rounds && [sta::worst_slack_cmd min] < $margin} {incr round} {
    set progress 0
    foreach plan [path_plans min $margin] {
      lassign $plan endpoint cells
      foreach cell_name [lreverse $cells] {
        if {[get_property $endpoint slack_min] >= $margin} {
          break
        }
        set cell [get_cells $cell_name]
        set before [get_property $cell ref_name]
        set slower [vt_step $before slower]
        if {$slower eq "" || [cell_setup_slack $cell] < $guard} {
          continue
        }
        vt_swap $cell $slower
        if {[cell_setup_slack $cell] < $guard} {
          vt_swap $cell $before
          continue
        }
        incr swapped
        set progress 1
      }
    }
    if {!$progress} {
      break
    }
  }
  return $swapped
}

# Every instance of the routed database is still there, and each has its master or a flavour of it.
proc footprints_kept {routed layout} {
  set names {}
  foreach inst [$layout getInsts] {
    set name [$inst getName]
    if {![dict exists $routed $name]} {
      return 0
    }
    set was [lindex [dict get $routed $name] 0]
    set now [[$inst getMaster] getName]
    if {$was ne $now && [lindex [vt_base $was] 0] ne [lindex [vt_base $now] 0]} {
      return 0
    }
    if {[lrange [dict get $routed $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
      return 0
    }
    dict set names $name 1
  }
  return [expr {[dict size $names] == [dict size $routed]}]
}
