source $::env(FLOW_DIR)/load.tcl
read_db $out/$::env(STAGE).odb
set views $::env(VIEWS_DIR)
file mkdir $views

# CONSTRAINTS WITHOUT DRIVERS
# write_timing_model would count the port driver into every arc, so the model is written from a copy
# of the SDC without set_driving_cell. The flow mode's multicycle paths from the scan enable stay
# out as well, so that the model's arcs are one cycle and the top's own multicycle path decides.
set source [open $::env(SDC_FILE)]
set copy [open $views/${design}_views.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*(set_driving_cell|set_multicycle_path)} $line]} {
    puts $copy $line
  }
}
close $source
close $copy

# PARASITICS
# On the routed slice the clocks are propagated through the built tree, so the model carries the
# slice's own insertion delay, and every net takes its extracted parasitics.
if {$::env(STAGE) eq "final"} {
  set ::clock_tree_built 1
  read_sdc $views/${design}_views.sdc
  read_spef $out/final.spef
} elseif {$::env(STAGE) eq "5_cts"} {
  # After the tree the clocks are propagated through it, so the model carries the slice's insertion
  # delay, and the nets take placement estimates.
  set ::clock_tree_built 1
  read_sdc $views/${design}_views.sdc
  source $::env(FLOW_DIR)/parasitics.tcl
  estimate_parasitics -placement
} else {
  read_sdc $views/${design}_views.sdc
  source $::env(FLOW_DIR)/parasitics.tcl
  estimate_parasitics -placement
}

# ABSTRACT AND TIMING MODEL
# Before routing, a layer that holds no shape yet would stay open in the abstract, and the top
# would route across the slice on it. A small obstruction on every layer up to the top routing
# layer, made in this session only, has each of them covered as in the routed abstract. It stands
# at the core's corner, inside the cells' extent, so that the abstract comes out as the routed one.
if {$::env(STAGE) ne "final"} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= 1 && $level <= $highest} {
      odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [expr {[$core xMin] + 1}] [expr {[$core yMin] + 1}]
    }
  }
}
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# PIN SLEW LIMITS
# write_timing_model gives the pins no slew limit, so a level above could not judge the slew at
# them. Each input pin takes the limit of the pin that sta's slew check names on its net inside
# the block, the one with the least slack (on this kit every standard cell input allows 320 ps),
# and a pin whose net reaches no cell takes none.
set limits {}
foreach port [get_ports -filter "direction == input"] {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    continue
  }
  sta::redirect_string_begin
  sta::report_slew_checks $net 1 0 1 [sta::scenes] max
  set text [sta::redirect_string_end]
  if {![regexp {\nmax slew\s+([0-9.]+)\n} $text -> limit]} {
    error "views: no slew limit read on the net of input [get_full_name $port]: $text"
  }
  dict set limits [get_full_name $port] $limit
}
set file [open $views/${design}_$corner.lib]
set library [read $file]
close $file
set written {}
set count 0
foreach line [split $library \n] {
  lappend written $line
  if {[regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent name]} {
    set pin $name
  } elseif {[info exists pin] && [regexp {^(\s*)direction : input;$} $line -> indent]} {
    if {[dict exists $limits $pin]} {
      lappend written "${indent}max_transition : [dict get $limits $pin];"
      incr count
    }
    unset pin
  } elseif {[regexp {^\s*direction : } $line]} {
    unset -nocomplain pin
  }
}
if {$count != [dict size $limits]} {
  error "views: [dict size $limits] input pins have a slew limit, but $count were found in the model"
}
set file [open $views/${design}_$corner.lib w]
puts -nonewline $file [join $written \n]
close $file
puts "views: slew limits on $count input pins"
