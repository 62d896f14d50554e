# CONSTANT NETS
# Where the hierarchy kept a constant from synthesis, a gate can drive a net that never switches:
# on the top of record r28 an AND3x1 in the crossbar drove 35 loads with a constant 0 (the rebase
# walk never sends to the pinned store), at 603 ps of slew that the repair never touches, since it
# skips constant nets. Each such gate gives way to a tie cell beside each of its loads, as
# repair_tie_fanout places them (which would also split every other tie cell again). The flow's mode
# leaves the scan enable free, so only constants of the logic itself are found.
# The global-route stage runs this ahead of its repair, so that the routes already carry the tie
# cells, and the ECO pass runs it again on what the repair left.
proc replace_constant_gates {prefix tie_low_cell tie_high_cell} {
  set gates 0
  set tied 0
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_hierarchical] || $master in [list [lindex $tie_low_cell 0] [lindex $tie_high_cell 0]]
        || [llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]]} {
      continue
    }
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] != 1} {
      continue
    }
    set value [sta::pin_sim_logic_value $outputs]
    if {$value ni {0 1}} {
      continue
    }
    set net [get_nets -quiet -of_objects $outputs]
    if {$net eq "" || $net eq "NULL" || [llength [get_ports -quiet -of_objects $net]]
        || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] < 2} {
      continue
    }
    lassign [expr {$value ? $tie_high_cell : $tie_low_cell}] tie_master tie_pin
    set loads [get_pins -of_objects $net -filter "direction == input"]
    puts [format "constant: %s (%s) drives %s with a constant %s, now %d tie cells" [get_full_name $cell] $master \
      [get_full_name $net] $value [llength $loads]]
    foreach pin [get_pins -of_objects $cell] {
      set pin_net [get_nets -quiet -of_objects $pin]
      if {$pin_net ne "" && $pin_net ne "NULL"} {
        disconnect_pin $pin_net $pin
      }
    }
    delete_instance $cell
    foreach load $loads {
      disconnect_pin $net $load
      set tie [make_instance ${prefix}_tie_$tied $tie_master]
      set tie_net [make_net ${prefix}_tie_${tied}_out]
      connect_pin $tie_net [get_pins -of_objects $tie -filter "direction == output"]
      connect_pin $tie_net $load
      place_inst -name ${prefix}_tie_$tied -location [location $load] -status PLACED
      incr tied
    }
    delete_net $net
    incr gates
  }
  return [list $gates $tied]
}
