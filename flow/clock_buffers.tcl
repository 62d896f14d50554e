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
