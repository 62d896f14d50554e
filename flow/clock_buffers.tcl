# PIN LOCATION
proc location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
}

# BUFFER AHEAD OF A CLOCK PIN
# The pin leaves its net for a new buffer that stands at the pin and is fed from that net.
proc insert_clock_buffer {pin name {master BUFx4_ASAP7_75t_L}} {
  set feed [get_nets -of_objects $pin]
  set buffer [make_instance $name $master]
  set net [make_net ${name}_out]
  disconnect_pin $feed $pin
  connect_pin $feed [get_pins -of_objects $buffer -filter "direction == input"]
  connect_pin $net [get_pins -of_objects $buffer -filter "direction == output"]
  connect_pin $net $pin
  place_inst -name $name -location [location $pin] -status PLACED
}

# SECOND DRIVER FOR A CLOCK NET
# The loads of a clock net are split at the median of the longer side of their bounding box. The far
# half moves to a copy of the driver, fed from the driver's own input net and placed at that half's
# centre, and the driver moves to the centre of the near half, so that each drives half the loads
# over about half the wire.
proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
proc split_clock_net {cell name} {
  set driver [get_pins -of_objects $cell -filter "direction == output"]
  set net [get_nets -of_objects $driver]
  set feed [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  set points {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lappend points [list $load {*}[location $load]]
  }
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set near [lrange $points 0 [expr {$half - 1}]]
  set far [lrange $points $half end]
  set buffer [make_instance $name [get_property $cell ref_name]]
  set out [make_net ${name}_out]
  connect_pin $feed [get_pins -of_objects $buffer -filter "direction == input"]
  connect_pin $out [get_pins -of_objects $buffer -filter "direction == output"]
  foreach point $far {
    disconnect_pin $net [lindex $point 0]
    connect_pin $out [lindex $point 0]
  }
  place_inst -name $name -location [centre $far] -status PLACED
  [sta::sta_to_db_inst $cell] setPlacementStatus PLACED
  place_inst -name [get_full_name $cell] -location [centre $near] -status PLACED
  return [list [lmap point $near {lindex $point 0}] [lmap point $far {lindex $point 0}]]
}

# DELAY AHEAD OF TREE BUFFERS
# The cells' inputs leave their net for a buffer (BUFx4 unless named) that stands at their centre
# and is fed from it.
proc delay_clock_feed {cells name {master BUFx4_ASAP7_75t_L}} {
  set inputs [lmap cell $cells {get_pins -of_objects $cell -filter "direction == input"}]
  set feed [get_nets -of_objects [lindex $inputs 0]]
  set buffer [make_instance $name $master]
  set net [make_net ${name}_out]
  set points {}
  foreach pin $inputs {
    disconnect_pin $feed $pin
    connect_pin $net $pin
    lappend points [list $pin {*}[location $pin]]
  }
  connect_pin $feed [get_pins -of_objects $buffer -filter "direction == input"]
  connect_pin $net [get_pins -of_objects $buffer -filter "direction == output"]
  place_inst -name $name -location [centre $points] -status PLACED
}
