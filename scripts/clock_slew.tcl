source $::env(FLOW_DIR)/load.tcl
set_thread_count $::env(THREADS)
read_db $::env(LAYOUT)

# SDC LIMITS
# Each set_max_transition that the SDC makes is recorded before OpenSTA takes it.
set sdc_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set words {}
  foreach argument $args {
    foreach item $argument {
      if {[sta::is_object $item]} {
        lappend words "[sta::object_type $item]:[get_name $item]"
      } else {
        lappend words $item
      }
    }
  }
  lappend ::sdc_limits $words
  sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(PARASITICS)

# CLOCK NETWORK
# From each clock's source through buffers, inverters and clock gates, down to the clock pins
# that end it.
set visited {}
set pins {}
set sinks {}
foreach clock [get_clocks *] {
  set port [[ord::get_db_block] findBTerm [get_full_name [get_property $clock sources]]]
  set nets [list [get_nets [[$port getNet] getName]]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $visited [get_full_name $net]]} {
      continue
    }
    dict set visited [get_full_name $net] [get_name $clock]
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend pins $pin [get_name $clock]
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]
          || ([get_property $cell is_clock_gate] && [get_property $pin is_clock])} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ne "NULL"} {
            lappend nets $next
          }
        }
      } else {
        lappend sinks $pin [get_name $clock]
      }
    }
  }
}

# SLEWS
set file [open $::env(SLEW_TABLE) w]
foreach lib [get_libs *] {
  puts $file "library [get_property $lib filename]"
}
foreach limit $sdc_limits {
  puts $file "sdc $limit"
}
foreach {pin clock} $pins {
  set cell [get_cells -of_objects $pin]
  puts $file [format "pin %s %s %s %s %.2f %.2f" [get_full_name $pin] $clock \
    [get_property $cell ref_name] [get_property $pin lib_pin_name] \
    [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}

# ARRIVALS
# The rising edge at each pin that ends the network, and at each clock's source port. The source
# is driven ideally here, since the SDC's port driver stands in for a tree that the level above
# builds, and a hardened block's arrivals are added to the arrival at its pin there.
foreach clock [get_clocks *] {
  set port [get_property $clock sources]
  set_drive 0 [get_ports [get_full_name $port]]
  puts $file [format "source %s %s %.1f %.2f" [get_name $clock] [get_full_name $port] [get_property $clock period] \
    [get_property $port arrival_max_rise]]
}
foreach {pin clock} $sinks {
  set reference [get_property [get_cells -of_objects $pin] ref_name]
  if {$reference in $memory_macros} {
    set kind memory
  } elseif {$reference in $hard_blocks} {
    set kind block
  } elseif {[get_property $pin is_register_clock]} {
    set kind register
  } else {
    set kind other
  }
  puts $file [format "sink %s %s %s %s %.2f" [get_full_name $pin] $clock $reference $kind \
    [get_property $pin arrival_max_rise]]
}
close $file
