set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)
source $::env(CONFIG)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# LIBERTY AT SS AND FF
# Repair has to see setup at SS and hold at FF in one session, so both corners are read here
# rather than through load.tcl, which reads one.
source $::env(FLOW_DIR)/corners.tcl

read_db $out/4_place.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/dont_use.tcl
set layout [ord::get_db_block]
set dbu [$layout getDbUnitsPerMicron]
if {[llength [$layout getRegions]]} {
  error "cts: the placed database still holds regions, which stop check_placement on the top"
}
set log [open $out/reports/5_cts_clocks.txt w]

source $::env(FLOW_DIR)/clock_buffers.tcl

# CLOCK ENTRY
foreach clock [get_clocks *] {
  set box [[$layout findBTerm [get_full_name [get_property $clock sources]]] getBBox]
  puts $log [format "%s enters at (%.2f, %.2f) um" [get_name $clock] \
    [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

# SRAM CLOCK PINS
# The tree builder puts SRAMs with the hardened blocks on a macro tree, which clocked them well
# ahead of the flops. Their clock pins leave the net here and join the register tree below.
set memory_pins {}
foreach macro $memory_macros {
  set memories [get_cells -quiet -filter "ref_name == $macro"]
  foreach pin [get_pins -quiet -of_objects $memories -filter "is_clock"] {
    set root [get_nets -of_objects $pin]
    lappend memory_pins $pin [get_full_name $root]
    disconnect_pin $root $pin
  }
}

# TREE
# LVT buffers, like the flops. On the slice they kept every clock pin under 30 ps at SS, against
# 227 ps for the SRAMs and 320 ps for the cells. A hardened slice stays on the macro tree, where
# the builder balances its clock pin against the insertion delay in the slice's Liberty view.
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own beside its clock pin, fed from the input net of the nearest
# leaf buffer of its own clock that drives flops with no clock gate between. It is then clocked one
# buffer down like the flops, and no leaf takes its 25 fF pin.
set leaves {}
foreach root [lsort -unique [dict values $memory_pins]] {
  set nets [list [get_nets $root]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {![get_property $cell is_buffer]} {
        continue
      }
      set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {$output eq "NULL"} {
        continue
      }
      lappend nets $output
      foreach load [get_pins -quiet -of_objects $output -filter "direction == input"] {
        set sink [get_cells -of_objects $load]
        if {[get_property $load is_register_clock] && ![get_property $sink is_clock_gate]
            && [get_property $sink ref_name] ni $hard_blocks} {
          dict lappend leaves $root $pin
          break
        }
      }
    }
  }
}

set index 0
foreach {pin root} $memory_pins {
  lassign [location $pin] x y
  set nearest {}
  set best 1e30
  foreach leaf [dict get $leaves $root] {
    lassign [location $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set feed [get_nets -of_objects $nearest]
  set buffer [make_instance sram_clock_buffer_$index [get_property [get_cells -of_objects $nearest] ref_name]]
  set net [make_net sram_clock_$index]
  connect_pin $feed [get_pins -of_objects $buffer -filter "direction == input"]
  connect_pin $net [get_pins -of_objects $buffer -filter "direction == output"]
  connect_pin $net $pin
  place_inst -name sram_clock_buffer_$index -location [list $x $y] -status PLACED
  puts $log [format "%s on %s, %.1f um from leaf %s" [get_full_name $pin] [get_full_name $feed] $best \
    [get_full_name [get_cells -of_objects $nearest]]]
  incr index
}

# CLOCK ACROSS THE BLOCK ROW
source $::env(FLOW_DIR)/channels.tcl
set row [block_row]
puts "cts: [move_off_blocks $row blocks] tree cells moved off the slices"
set clock_repeaters [add_channel_repeaters $row CLOCK BUFx12f_ASAP7_75t_L clock_repeater]
puts "cts: [llength $clock_repeaters] clock nets across the block row take channel repeaters"
detailed_placement

# PORT BUDGETS ON THE BUILT TREE
# The SDC names a reference register for each port budget once the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# WIRES ACROSS THE SLICES
# Registers in the port strip below the slices hang on leaves that the tree reaches through the
# channel repeaters, or through one wire of over 100 um, and their clock came up to 230 ps after the
# mean arrival of the top's registers (record r15). The first channel repeater, or the driver of
# each such wire, moves up the tree a level at a time until the registers below it are within
# 15 ps of that mean.
proc clock_sinks {net} {
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin is_register_clock]} {
      lappend sinks $pin
    } elseif {[get_property $cell is_buffer]} {
      set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {$output ne "NULL" && $output ne ""} {
        lappend sinks {*}[clock_sinks $output]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

proc buffer_driver {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq "" || $driver eq "NULL"} {
    return ""
  }
  set cell [get_cells -of_objects $driver]
  if {![get_property $cell is_buffer]} {
    return ""
  }
  return $cell
}

proc input_of {cell} {
  return [get_pins -of_objects $cell -filter "direction == input"]
}

# A driver in the block row, in another channel than the pin, reaches it only around a block,
# since the blocks close M2 to M6 over them and M7 runs north-south. On the placed top of record
# r28 a channel repeater moved up to a branch buffer in the middle channel, 176 um away across
# slice 1, and the global routes read 258 ps on that wire at FF against about 60 ps estimated.
proc across_block {driver pin} {
  if {$driver eq ""} {
    return 0
  }
  lassign [location [get_pins -of_objects $driver -filter "direction == output"]] x y
  lassign [location $pin] pin_x pin_y
  set low [expr {[dict get $::row low] / double($::dbu)}]
  set high [expr {[dict get $::row high] / double($::dbu)}]
  return [expr {$y > $low && $y < $high && abs($x - $pin_x) > 20}]
}

# REGISTERS ON FAR LEAVES
# The sink clustering put the mesh's stage-one valid flop, at x = 320 um, on a leaf beside the
# east edge, 360 um away through two wire buffers, and it came 179 ps after the mean arrival
# (record r26). A register more than 60 um from the driver of its clock net, and over 30 ps after
# the mean of its clock, moves to the nearest leaf net of its clock with no clock gate between,
# and wire buffers left without loads are taken out.
proc is_leaf_net {net clock} {
  set driver [buffer_driver $net]
  if {$driver eq ""} {
    return 0
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set sink [get_cells -of_objects $load]
    if {[get_property $load is_register_clock] && ![get_property $sink is_clock_gate]
        && [get_property $sink ref_name] ni [concat $::hard_blocks $::memory_macros]
        && [get_property $load clocks] eq $clock} {
      return 1
    }
  }
  return 0
}

proc remove_empty_buffers {net} {
  while {[set cell [buffer_driver $net]] ne ""} {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      return
    }
    set feed [get_nets -of_objects [input_of $cell]]
    disconnect_pin $feed [input_of $cell]
    delete_instance $cell
    delete_net $net
    set net $feed
  }
}

foreach clock [get_clocks *] {
  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni [concat $hard_blocks $memory_macros]} {
      lappend registers $pin
    }
  }
  set mean [mean_arrival $registers]
  set leaves {}
  foreach pin $registers {
    set net [get_nets -of_objects $pin]
    if {[is_leaf_net $net $clock]} {
      dict set leaves [get_full_name $net] [location [get_pins -of_objects [buffer_driver $net] -filter "direction == output"]]
    }
  }
  foreach pin $registers {
    set net [get_nets -of_objects $pin]
    set driver [buffer_driver $net]
    if {$driver eq "" || [get_property $pin arrival_max_rise] - $mean < 30} {
      continue
    }
    lassign [location $pin] x y
    lassign [location [get_pins -of_objects $driver -filter "direction == output"]] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= 60} {
      continue
    }
    set nearest {}
    set best 1e30
    dict for {leaf place} $leaves {
      lassign $place leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }
    if {$nearest eq "" || $nearest eq [get_full_name $net]} {
      continue
    }
    set start [get_property $pin arrival_max_rise]
    disconnect_pin $net $pin
    connect_pin [get_nets $nearest] $pin
    remove_empty_buffers $net
    estimate_parasitics -placement
    puts $log [format "%s: %.1f um from its clock driver, to leaf net %s %.1f um away: %.1f ps, then %.1f ps, mean %.1f ps" \
      [get_full_name $pin] [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $nearest $best $start \
      [get_property $pin arrival_max_rise] $mean]
  }
}

foreach clock [get_clocks *] {
  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni [concat $hard_blocks $memory_macros]} {
      lappend registers $pin
    }
  }
  set mean [mean_arrival $registers]

  set long_drivers {}
  foreach name $clock_repeaters {
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    if {[get_property $output clocks] eq $clock} {
      lappend long_drivers $name
    }
  }
  foreach pin $registers {
    if {[get_property $pin arrival_max_rise] - $mean < 30} {
      continue
    }
    set net [get_nets -of_objects $pin]
    while {[set cell [buffer_driver $net]] ne ""} {
      set y [lindex [location [get_pins -of_objects $cell -filter "direction == output"]] 1]
      set span 0
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set span [expr {max($span, abs([lindex [location $load] 1] - $y))}]
      }
      if {$span > 100} {
        lappend long_drivers [get_full_name $cell]
        break
      }
      set net [get_nets -of_objects [input_of $cell]]
    }
  }

  foreach name [lsort -unique $long_drivers] {
    set cell [get_cells $name]
    set sinks [clock_sinks [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    set start [mean_arrival $sinks]
    set moves 0
    while {[mean_arrival $sinks] - $mean > 15} {
      set feed [get_nets -of_objects [input_of $cell]]
      set upper [buffer_driver $feed]
      if {$upper eq ""} {
        break
      }
      set upper_feed [get_nets -of_objects [input_of $upper]]
      if {[across_block [buffer_driver $upper_feed] [input_of $cell]]} {
        break
      }
      disconnect_pin $feed [input_of $cell]
      connect_pin $upper_feed [input_of $cell]
      if {[llength [get_pins -quiet -of_objects $feed -filter "direction == input"]] == 0} {
        disconnect_pin $upper_feed [input_of $upper]
        delete_instance $upper
        delete_net $feed
      }
      estimate_parasitics -placement
      incr moves
    }
    # A level up gains about 40 ps, so the registers may now come early, and delay buffers ahead
    # of the driver bring them back to within 15 ps of the mean.
    set trims 0
    while {$mean - [mean_arrival $sinks] > 15} {
      set trim [string map {/ _} $name]_clock_trim_$trims
      insert_clock_buffer [input_of $cell] $trim
      estimate_parasitics -placement
      incr trims
    }
    puts $log [format "%s: %d registers at %.1f ps, %.1f ps after %d levels up and %d delay buffers, mean %.1f ps" \
      $name [llength $sinks] $start [mean_arrival $sinks] $moves $trims $mean]
  }

  # The drivers moved up load the nets near the root, and on the placed top of record r28 the
  # mean came 23 ps later after three moves, which left the moved registers early. Each moved
  # driver is trimmed again against the new mean.
  set mean [mean_arrival $registers]
  foreach name [lsort -unique $long_drivers] {
    set cell [get_cells $name]
    set sinks [clock_sinks [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    set start [mean_arrival $sinks]
    set trims 0
    while {$mean - [mean_arrival $sinks] > 15 && $trims < 4} {
      set trim [string map {/ _} $name]_clock_retrim_$trims
      insert_clock_buffer [input_of $cell] $trim
      estimate_parasitics -placement
      incr trims
    }
    if {$trims} {
      puts $log [format "%s: %d registers at %.1f ps, %.1f ps after %d more delay buffers, mean %.1f ps" \
        $name [llength $sinks] $start [mean_arrival $sinks] $trims $mean]
    }
  }
}

# HARDENED BLOCKS AGAINST THEIR INSERTION DELAY
# The tree builder balances each slice's clock pin against the max_clock_tree_path of its Liberty
# view only coarsely: on the top the inner slices' flops came out 150 ps ahead of the top's and the
# outer ones 44 ps. Buffers go in ahead of each pin until its arrival plus that delay is within
# 15 ps of the mean arrival at the top's flops of the same clock (SS, late).
foreach block $hard_blocks {
  set file [open $::env(BUILD_DIR)/$block/$::env(BLOCK_VIEWS)/${block}_SS.lib]
  regexp {max_clock_tree_path;.*?values\("([-\d.]+)"\).*?values\("([-\d.]+)"\)} [read $file] -> rise fall
  close $file
  set insertion [expr {($rise + $fall) / 2.0}]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $block"] -filter "is_clock"] {
    set clock [get_property $pin clocks]
    set flops {}
    foreach flop [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $flop] ref_name] ni [concat $hard_blocks $memory_macros]} {
        lappend flops [get_property $flop arrival_max_rise]
      }
    }
    set target [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set start [get_property $pin arrival_max_rise]
    set instance [get_full_name [get_cells -of_objects $pin]]

    # A pin that comes late moves up the tree a level at a time, as the port-strip drivers do.
    set levels 0
    while {[get_property $pin arrival_max_rise] + $insertion - $target > 15} {
      set feed [get_nets -of_objects $pin]
      set upper [buffer_driver $feed]
      if {$upper eq ""} {
        break
      }
      set upper_feed [get_nets -of_objects [input_of $upper]]
      disconnect_pin $feed $pin
      connect_pin $upper_feed $pin
      if {[llength [get_pins -quiet -of_objects $feed -filter "direction == input"]] == 0} {
        disconnect_pin $upper_feed [input_of $upper]
        delete_instance $upper
        delete_net $feed
      }
      estimate_parasitics -placement
      incr levels
    }
    set count 0
    while {$target - [get_property $pin arrival_max_rise] - $insertion > 15} {
      set name [string map {/ _} $instance]_clock_delay_$count
      insert_clock_buffer $pin $name
      estimate_parasitics -placement
      incr count
    }
    puts $log [format "%s: %.1f ps insertion, pin at %.1f ps, %.1f ps after %d levels up and %d buffers, flops at %.1f ps" \
      [get_full_name $pin] $insertion $start [get_property $pin arrival_max_rise] $levels $count $target]
  }
}
# LATE PORT REGISTERS
# A port register's clock has to lie within 5% of the period of the mean (the specification's
# clock limits for this kit); the scan ports count, and scan enable, held in functional mode,
# does not. The root log's head[7], the last flop of a scan chain at the north-east corner,
# hangs on a branch that reaches the corner through a long wire, and came 95 ps after the mean
# at this stage and 129 ps at sign-off (record r26). A port register still over 30 ps after the mean gets a buffer
# of its own beside the driver of the net on its clock path that is about 40 ps earlier than the
# mean, and is moved a level up or given a delay buffer ahead until within 15 ps of the mean.
set port_registers {}
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {![regexp {^(clk|mesh_clk|rst_n|mesh_rst_n|scan_en)$} [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs [get_ports -filter "direction == output"]
# Registers reached from the data inputs through logic alone, and those reaching the outputs
proc port_walk {nets direction} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set side [expr {$direction eq "forward" ? "input" : "output"}]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $side"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] in [concat $::hard_blocks $::memory_macros]} {
        continue
      }
      set clock_pins [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
      if {[llength $clock_pins]} {
        foreach clock_pin $clock_pins {
          dict set found [get_full_name $clock_pin] 1
        }
        continue
      }
      set other [expr {$direction eq "forward" ? "output" : "input"}]
      foreach next [get_pins -quiet -of_objects $cell -filter "direction == $other"] {
        set next_net [get_nets -quiet -of_objects $next]
        if {$next_net ne "" && $next_net ne "NULL"} {
          lappend nets $next_net
        }
      }
    }
  }
  return $found
}
proc port_net {port} {
  return [get_nets [get_full_name $port]]
}
set input_nets {}
foreach port $data_inputs {
  lappend input_nets [port_net $port]
}
set output_nets {}
foreach port $data_outputs {
  lappend output_nets [port_net $port]
}
set port_registers [dict merge [port_walk $input_nets forward] [port_walk $output_nets backward]]
puts $log "[dict size $port_registers] port registers"
foreach clock [get_clocks *] {
  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni [concat $hard_blocks $memory_macros]} {
      lappend registers $pin
    }
  }
  set mean [mean_arrival $registers]
  set late {}
  foreach pin $registers {
    if {[dict exists $port_registers [get_full_name $pin]]
        && [get_property $pin arrival_max_rise] - $mean >= 30} {
      lappend late $pin
    }
  }
  foreach pin $late {
    set start [get_property $pin arrival_max_rise]
    # The clock path, from the net above the register's up to the root
    set path {}
    set net [get_nets -of_objects $pin]
    while {[set cell [buffer_driver $net]] ne ""} {
      set net [get_nets -of_objects [input_of $cell]]
      lappend path $net
    }
    if {![llength $path]} {
      continue
    }
    set level 0
    foreach net $path {
      set load [lindex [get_pins -of_objects $net -filter "direction == input"] 0]
      if {[get_property $load arrival_max_rise] <= $mean - 40 || $level + 1 == [llength $path]
          || [across_block [buffer_driver [lindex $path [expr {$level + 1}]]] $pin]} {
        break
      }
      incr level
    }
    set level [expr {min($level, [llength $path] - 1)}]
    # The buffer stands beside the driver of the net that it taps, so that net gains a pin and no
    # wire, and the buffer drives the long wire to the register.
    set name [string map {/ _ [ _ ] _ $ _} [get_full_name [get_cells -of_objects $pin]]]_port_clock
    set buffer [make_instance $name BUFx12f_ASAP7_75t_L]
    set output [make_net ${name}_out]
    set old [get_nets -of_objects $pin]
    disconnect_pin $old $pin
    connect_pin $output [get_pins -of_objects $buffer -filter "direction == output"]
    connect_pin $output $pin
    proc tap {buffer net} {
      connect_pin $net [input_of $buffer]
      set driver [get_pins -of_objects $net -filter "direction == output"]
      place_inst -name [get_full_name $buffer] -location [location $driver] -status PLACED
      estimate_parasitics -placement
    }
    tap $buffer [lindex $path $level]
    while {[get_property $pin arrival_max_rise] - $mean > 15 && $level + 1 < [llength $path]
           && ![across_block [buffer_driver [lindex $path [expr {$level + 1}]]] $pin]} {
      disconnect_pin [lindex $path $level] [input_of $buffer]
      incr level
      tap $buffer [lindex $path $level]
    }
    set trims 0
    while {$mean - [get_property $pin arrival_max_rise] > 15 && $trims < 4} {
      set trim ${name}_trim_$trims
      insert_clock_buffer [input_of $buffer] $trim
      estimate_parasitics -placement
      incr trims
    }
    # A buffer that gains under 10 ps, where the climb stopped short of a block, is taken out.
    if {[get_property $pin arrival_max_rise] > $start - 10 && $trims == 0} {
      disconnect_pin [get_nets -of_objects [input_of $buffer]] [input_of $buffer]
      disconnect_pin $output $pin
      connect_pin $old $pin
      delete_instance $buffer
      delete_net $output
      estimate_parasitics -placement
      puts $log [format "%s: port register at %.1f ps, left on its leaf (a buffer of its own gained under 10 ps), mean %.1f ps" \
        [get_full_name $pin] $start $mean]
      continue
    }
    remove_empty_buffers $old
    puts $log [format "%s: port register at %.1f ps, %.1f ps on a buffer of its own %d levels up with %d delay buffers, mean %.1f ps" \
      [get_full_name $pin] $start [get_property $pin arrival_max_rise] [expr {$level + 1}] $trims $mean]
  }
  # A port register over 30 ps ahead of the mean takes delay buffers beside it, from its own net,
  # until within 15 ps (the channel gates' flops read -68 ps at this point on record r28).
  set mean [mean_arrival $registers]
  foreach pin $registers {
    if {![dict exists $port_registers [get_full_name $pin]]
        || $mean - [get_property $pin arrival_max_rise] < 30} {
      continue
    }
    set start [get_property $pin arrival_max_rise]
    set name [string map {/ _ [ _ ] _ $ _} [get_full_name [get_cells -of_objects $pin]]]_port_delay
    set delays 0
    while {$mean - [get_property $pin arrival_max_rise] > 15 && $delays < 4} {
      insert_clock_buffer $pin ${name}_$delays
      estimate_parasitics -placement
      incr delays
    }
    puts $log [format "%s: port register at %.1f ps, %.1f ps after %d delay buffers, mean %.1f ps" \
      [get_full_name $pin] $start [get_property $pin arrival_max_rise] $delays $mean]
  }
  puts $log [format "%s: mean arrival %.1f ps after the port registers' buffers" [get_name $clock] [mean_arrival $registers]]
}
detailed_placement
estimate_parasitics -placement
close $log

# TIMING BEFORE REPAIR
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# TIMING REPAIR
# Hold is repaired to 10 ps past zero, since the slice's hold reads 4 to 6 ps worse inside the top
# than alone.
repair_timing -setup -repair_tns 100 -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin 10

# Gate cloning during setup repair can leave slew misses behind. The margins leave room for the
# routed wires: on the routed slice of record r13, sign-off read scan-enable pins at 387 ps where the
# flow's own extraction read at most 320 ps.
if {$design eq "ite_top"} {
  repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 100
} else {
  repair_design -slew_margin 20 -cap_margin 10
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -scenes SS -setup -digits 1
report_clock_skew -scenes FF -hold -digits 1
report_clock_latency -include_internal_latency -scenes SS -digits 1
report_cts
report_checks -scenes SS -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/reports/5_cts_setup.txt
report_checks -scenes FF -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/reports/5_cts_hold.txt
report_design_area

write_db $out/5_cts.odb
