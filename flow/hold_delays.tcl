# LEFTOVER HOLD MISSES
# repair_timing -hold can give up on a few endpoints (RSZ-0064). Each endpoint still short at either
# corner takes a BUFx2 in RVT ahead of its pin, in up to six rounds, where its setup slack leaves
# 40 ps. The endpoints are collected before any slack is read, since a new timing query frees the
# paths that find_timing_paths returned.
proc delay_hold_endpoints {prefix} {
  set delayed 0
  for {set round 0} {$round < 6} {incr round} {
    set candidates {}
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
      lappend candidates [get_property $path endpoint]
    }
    set endpoints {}
    foreach pin $candidates {
      if {[catch {location $pin}]} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup ne "" && $setup > 40.0 && [lsearch -exact $endpoints $pin] < 0} {
        lappend endpoints $pin
      }
    }
    if {![llength $endpoints]} {
      break
    }
    foreach pin $endpoints {
      lassign [location $pin] x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location [list $x $y] \
        -buffer_name ${prefix}_hold_delay_$delayed -net_name ${prefix}_hold_delay_net_$delayed
      incr delayed
    }
    estimate_parasitics -placement
  }
  return $delayed
}
