set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# LIBERTY OF BOTH LEVELS
set libraries {}
foreach config {flow/ite_slice.cfg.tcl flow/ite_top.cfg.tcl} {
  source $config
  foreach vt $threshold_voltages {
    lappend libraries {*}[lsort [glob $platform/lib/asap7sc7p5t_*_${vt}_${corner}_*.lib]]
  }
  foreach macro $memory_macros {
    lappend libraries $platform/lib/$macro.lib
  }
}
foreach library [lsort -unique $libraries] {
  read_liberty $library
}

# NETLISTS
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ite_top
foreach slice $slices {
  if {[get_cells -quiet $slice] eq ""} {
    error "flat timing: no instance $slice in the top netlist"
  }
}

# PARASITICS
# The top's parasitics are left out only when the run names no top SPEF, which is the case for a
# stand-in top that has not been placed.
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
}
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# A driver whose output reaches no other pin (a clock tree's dummy load, an unused macro bit) has
# no parasitics to read, so only drivers with loads count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts "ANNOTATION"
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "flat timing: unannotated driver $name not found"
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set others [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
  if {[llength $others] > 1} {
    puts "UNANNOTATED $name"
  }
}
puts "END ANNOTATION"

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
puts [format "FLAT_SLACK corner=%s mode=%s setup_wns=%.1f setup_tns=%.1f hold_wns=%.1f hold_tns=%.1f" \
  $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns]

# FAILING ENDPOINTS BY LEVEL
# A path lies in one slice, in the top, or crosses between them, which only flat timing sees.
proc level {pin} {
  if {[regexp {^(u_slice\d)/} [get_full_name $pin] -> slice]} {
    return $slice
  }
  return top
}
foreach {check delay} {setup max hold min} {
  set failing [dict create slice 0 top 0 crossing 0]
  set worst [dict create slice 0.0 top 0.0 crossing 0.0]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint -slack_max -0.0001] {
    set from [level [get_property $path startpoint]]
    set to [level [get_property $path endpoint]]
    if {$from eq $to} {
      set class [expr {$from eq "top" ? "top" : "slice"}]
    } else {
      set class crossing
    }
    dict incr failing $class
    dict set worst $class [expr {min([dict get $worst $class], [get_property $path slack])}]
  }
  foreach class {slice top crossing} {
    puts [format "FLAT_LEVEL check=%s level=%s failing=%d wns=%.1f" $check $class \
      [dict get $failing $class] [dict get $worst $class]]
  }
}

# SLICE MEAN CLOCKS
# The slice's port budgets on its north edge are taken from the two sections below, after each
# slice's mean register clock, at the fast corner only.
if {$corner eq "FF"} {
  set latencies [dict get [::clock_arrival::latencies] clk]
  set means {}
  foreach slice $slices {
    set times [dict values [dict filter $latencies script {pin corners} {string match "$slice/*" [get_full_name $pin]}]]
    set sum 0.0
    foreach corners $times {
      set sum [expr {$sum + [lindex [dict values $corners] 0]}]
    }
    dict set means $slice [expr {$sum / [llength $times]}]
  }

  # EARLIEST ARRIVALS AT THE SLICES' NORTH INPUTS
  foreach slice $slices {
    set earliest {}
    foreach pattern {rst_n xi_req_* xi_rsp_* ord_query_* ord_grant_* pad_req_credit pad_rsp_* cfg_* scan_in*} {
      foreach port_pin [get_pins -quiet $slice/$pattern] {
        if {[get_property $port_pin direction] ne "input"} {
          continue
        }
        set group [regsub {\[\d+\]$} [get_property $port_pin lib_pin_name] ""]
        set loads [$port_pin connected_pin_iterator]
        while {[$loads has_next]} {
          set load [$loads next]
          if {![$load is_leaf] || [get_property $load direction] ne "input" || ![string match "$slice/*" [get_full_name $load]]} {
            continue
          }
          set vertex [lindex [$load vertices] 0]
          foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge min]
            while {[$paths has_next]} {
              set path [$paths next]
              if {[regexp {\(clock (prop|ideal)\)} [$path tag]]} {
                continue
              }
              set time [expr {[$path arrival] - [dict get $means $slice]}]
              if {![dict exists $earliest $group] || $time < [dict get $earliest $group]} {
                dict set earliest $group $time
              }
            }
            $paths finish
          }
        }
        $loads finish
      }
    }
    dict for {group time} $earliest {
      puts [format "FLAT_PORT slice=%s group=%s earliest=%.1f" $slice $group [expr {1e12 * $time}]]
    }
  }

  # HOLD REQUIREMENT AT THE SLICES' NORTH OUTPUTS
  # The worst hold path through each output pin sets the earliest arrival there that the top still
  # accepts, its arrival less its slack. The arrival is read at the pin's driver, the last pin of the
  # path inside the slice, which comes ahead of the pin by part of the wire to the first pin outside.
  # That wire is printed as the bound on the error.
  foreach slice $slices {
    set mean [expr {1e12 * [dict get $means $slice]}]
    set pins {}
    set untimed {}
    set required {}
    set wire {}
    foreach pattern {xo_req_* xo_rsp_* ord_evict_* ord_hit* pad_req_valid pad_req_tag* pad_req_addr* pad_req_ctr* alarm_* ready_state scan_out*} {
      foreach port_pin [get_pins -quiet $slice/$pattern] {
        if {[get_property $port_pin direction] ne "output"} {
          continue
        }
        set group [regsub {\[\d+\]$} [get_property $port_pin lib_pin_name] ""]
        dict incr pins $group
        dict incr untimed $group 0
        set ends [find_timing_paths -path_delay min -through $port_pin -group_path_count 1 -endpoint_path_count 1]
        if {$ends eq ""} {
          dict incr untimed $group
          continue
        }
        set end [lindex $ends 0]
        set driver ""
        set outside ""
        foreach point [get_property $end points] {
          if {[string match "$slice/*" [get_full_name [get_property $point pin]]]} {
            set driver $point
          } elseif {$driver ne ""} {
            set outside $point
            break
          }
        }
        if {$driver eq "" || $outside eq ""} {
          error "flat timing: the hold path through [get_full_name $port_pin] does not leave the slice"
        }
        set time [expr {[get_property $driver arrival] - $mean - [get_property $end slack]}]
        set delay [expr {[get_property $outside arrival] - [get_property $driver arrival]}]
        if {![dict exists $required $group] || $time > [dict get $required $group]} {
          dict set required $group $time
        }
        if {![dict exists $wire $group] || $delay > [dict get $wire $group]} {
          dict set wire $group $delay
        }
      }
    }
    dict for {group count} $pins {
      if {[dict exists $required $group]} {
        set values [format "required=%.1f wire=%.1f" [dict get $required $group] [dict get $wire $group]]
      } else {
        set values "required=none wire=none"
      }
      puts [format "FLAT_OUTPUT slice=%s group=%s pins=%d untimed=%d %s ps" $slice $group $count \
        [dict get $untimed $group] $values]
    }
  }
}
