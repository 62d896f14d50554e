set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)
source $::env(CONFIG)
set_thread_count $::env(THREADS)
suppress_message STA 1212
suppress_message RSZ 104

# LIBERTY AT SS AND FF
source $::env(FLOW_DIR)/corners.tcl

# ROUTED DATABASE WITH ITS EXTRACTED PARASITICS
# A pass reads the routed stage ECO_INPUT (the detailed route, or the previous pass) and writes
# ECO_OUTPUT. Its new cells and nets take the names ECO_PREFIX_..., which differ between passes.
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set prefix $::env(ECO_PREFIX)
read_db $out/$input.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/dont_use.tcl
foreach corner {SS FF} {
  read_spef -corner $corner $out/reports/$input.spef
}
# The repair keeps these parasitics for the nets that it leaves alone and estimates the nets that
# it changes from their placement. With no source named it fell back to wire load models
# (EST-0027), which this platform does not set, and with the detailed routes as the source it
# stopped on a net whose global route did not reach its pins (RSZ-0074, record r28).
est::set_parasitics_src placement
proc summary {tag} {
  puts [format "eco %s: setup %s ps (TNS %s), hold %s ps (TNS %s), %d slew and %d capacitance misses" $tag \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [sta::format_time [sta::worst_slack_cmd min] 1] [sta::format_time [sta::total_negative_slack_cmd min] 1] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
summary "as routed"

# CELLS AS ROUTED
# Every placed cell is locked, so that only new and resized cells move. The global router starts
# its incremental mode before the first edit, so that it routes again only the nets that an edit
# touches (seconds on the top of record r28).
set layout [ord::get_db_block]
set dbu [$layout getDbUnitsPerMicron]
set routed {}
set locked {}
foreach inst [$layout getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $min_routing_layer] getRoutingLevel]
set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
if {![info exists route_adjustments]} {
  set route_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.15 M6 0.1 M7 0.1}
}
foreach {layer adjustment} $route_adjustments {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level >= $lowest && $level <= $highest} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -start_incremental

source $::env(FLOW_DIR)/clock_buffers.tcl
source $::env(FLOW_DIR)/hold_delays.tcl

source $::env(FLOW_DIR)/constants.tcl
lassign [replace_constant_gates $prefix $tie_low_cell $tie_high_cell] gates tied
puts "eco: $gates constant gates replaced by $tied tie cells"

# The slice has no mesh clock.
set eco_clocks {}
foreach clock {clk mesh_clk} {
  if {[llength [get_clocks -quiet $clock]]} {
    lappend eco_clocks $clock
  }
}
# Arrivals are measured as the constraints' own at_mean_arrival measures them, in ps by corner.
proc corner_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    dict set arrivals [sta::get_full_name $pin] [dict map {corner time} $corners {sta::time_sta_ui $time}]
  }
  return [list $arrivals [dict map {corner time} $means {sta::time_sta_ui $time}]]
}
proc pin_arrivals {pin clock} {
  sta::worst_slack_cmd max
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict map {corner time} [dict get $rising $clock] {sta::time_sta_ui $time}]
}
proc mean_arrivals {arrivals} {
  set sums {}
  foreach corners $arrivals {
    dict for {corner time} $corners {
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $time}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [llength $arrivals]}}]
}
# The arrival of a clock net's load is read where it hands the clock on: at a buffer's output, or
# at a register's clock pin.
proc handover {load} {
  set cell [get_cells -of_objects $load]
  if {[get_property $cell is_buffer]} {
    return [get_pins -of_objects $cell -filter "direction == output"]
  }
  return $load
}

# CLOCK NETS OVER THE SLEW LIMIT
# The repair leaves clock nets alone. On the routed top of record r28 one BUFx16f of the tree's
# fifth level drove 19 leaf buffers over 116 um, and their inputs read 344 ps at SS against 320 ps.
# A tree buffer whose loads read over 90% of the cells' limit (320 ps, Liberty's default maximum
# transition) is resized to the root buffer's drive. Where it has that drive already, the wire
# sets the slew (335 ps at SS and 361 ps at FF behind two BUFx24 after the first pass, record
# r29), so its loads are split between it and a copy of it.
# The split takes the slow edge away, and with it tens of ps of the loads' delay: alone it left
# hold at -94.4 ps on the routed top of record r29, and one chain of delays ahead of the pair that
# brought the loads' mean back at SS left setup at -51.5 ps. So each half gets its own chain:
# BUFx4 cells go ahead of its driver, one at a time, while the half's mean arrival is still over
# 10 ps ahead of where it was at both SS and FF.
# Timed on estimates of the nets that it makes, the split and its chains left setup at -65.7 ps and
# hold at -68.0 ps on the top of record r31 before any repair (record r32): the chains' BUFx4 cells
# restore the slow corner's arrival and leave the fast one 13 to 35 ps early, and a port register on
# a near half went 70 ps late. Those estimates need the estimator to know the block, and once it
# does, it counts every net that the edits change as stale and the repair stops on them (EST-0104,
# record r32). So the split runs only where a level's settings ask for it, on nets timed without
# wires as in record r30.
if {![info exists split_clock_nets]} {
  set split_clock_nets 0
}
set slew_limit_ps 320.0
set resized_clock 0
set split_clock 0
set split_delays 0
foreach cell [get_cells -quiet -filter "is_buffer" *] {
  set driver [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength [get_property $driver clocks]] == 0} {
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set worst 0.0
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  foreach load $loads {
    set slew [get_property $load slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  if {$worst <= 0.9 * $slew_limit_ps} {
    continue
  }
  if {[get_property $cell ref_name] ne "BUFx24_ASAP7_75t_L"} {
    puts [format "eco: clock buffer %s (%s) loads at %.1f ps, now BUFx24" [get_full_name $cell] \
      [get_property $cell ref_name] $worst]
    replace_cell $cell BUFx24_ASAP7_75t_L
    [sta::sta_to_db_inst $cell] setPlacementStatus PLACED
    incr resized_clock
    continue
  }
  if {[llength $loads] < 4} {
    continue
  }
  if {!$split_clock_nets} {
    puts [format "eco: clock buffer %s (BUFx24) loads at %.1f ps, not split" [get_full_name $cell] $worst]
    continue
  }
  set clock [get_name [lindex [get_property $driver clocks] 0]]
  set before {}
  foreach load $loads {
    dict set before [get_full_name $load] [pin_arrivals [handover $load] $clock]
  }
  set name ${prefix}_clock_split_$split_clock
  lassign [split_clock_net $cell $name] near far
  puts [format "eco: clock buffer %s (BUFx24) loads at %.1f ps, now %d loads and %d on %s" \
    [get_full_name $cell] $worst [llength $near] [llength $far] $name]
  foreach half_driver [list $cell [get_cells $name]] half [list $near $far] side {near far} {
    set was [mean_arrivals [lmap load $half {dict get $before [get_full_name $load]}]]
    set now [mean_arrivals [lmap load $half {pin_arrivals [handover $load] $clock}]]
    set added 0
    while {$added < 6} {
      set ahead [tcl::mathfunc::min {*}[dict values [dict map {corner time} $now {expr {[dict get $was $corner] - $time}}]]]
      if {$ahead < 10} {
        break
      }
      delay_clock_feed [list $half_driver] ${name}_${side}_delay_$added
      set now [mean_arrivals [lmap load $half {pin_arrivals [handover $load] $clock}]]
      incr added
    }
    incr split_delays $added
    puts [format "eco:   %s half: mean arrival %s, now %s after %d delay buffers" $side \
      [dict map {corner time} $was {format %.1f $time}] [dict map {corner time} $now {format %.1f $time}] $added]
  }
  incr split_clock
}
puts "eco: $split_clock clock nets split, $split_delays delay buffers ahead of them"
puts "eco: $resized_clock clock buffers resized"

# CLOCK PIN SLEW
# Sign-off holds register clock pins to 60 ps of slew at TT. A port register that the tree stage
# hung on a buffer of its own, beside the driver of an earlier net, ends a long wire: on the
# routed top of record r28 u_root_log/head[7] read 157 ps at TT, and four more were over. A register
# clock pin over 50 ps at SS or FF gets a BUFx4 beside it, unless that would take it later than the
# window less 35 ps after the mean at either corner (the buffer adds about 20 ps at SS).
set sharpened 0
foreach clock $eco_clocks {
  set window [expr {0.05 * [get_property [get_clocks $clock] period]}]
  lassign [corner_arrivals $clock] arrivals means
  dict for {name corners} $arrivals {
    set pin [get_pins $name]
    if {[get_property [get_cells -of_objects $pin] ref_name] in [concat $hard_blocks $memory_macros]
        || [get_property $pin slew_max] <= 50} {
      continue
    }
    set room 1
    dict for {corner time} $corners {
      if {$time - [dict get $means $corner] > $window - 35} {
        set room 0
      }
    }
    if {!$room} {
      puts [format "eco: clock pin %s at %.1f ps of slew, too late for a buffer" $name [get_property $pin slew_max]]
      continue
    }
    puts [format "eco: clock pin %s at %.1f ps of slew takes a buffer" $name [get_property $pin slew_max]]
    insert_clock_buffer $pin ${prefix}_clock_pin_$sharpened
    incr sharpened
  }
}
puts "eco: $sharpened clock pin buffers"

# EARLY PORT REGISTERS
# Sign-off holds each register on a port path within 5% of the period of the mean clock arrival,
# at every corner. On the routed top of record r28 the channel gates' flops, which the tree stage
# had brought within 15 ps on placement estimates, read up to 71.9 ps ahead of the mean at SS. A
# port register more than the window less 10 ps ahead, at SS or FF, gets a BUFx4 in front of its
# clock pin, up to three, as long as it stays within the window less 10 ps after the mean at both.
set skip_ports {clk mesh_clk rst_n mesh_rst_n scan_en}
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ni $skip_ports} {
    lappend inputs $port
  }
}
set port_cells {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only -flat]] {
  if {![catch {get_cells -of_objects $pin} cell]} {
    dict set port_cells [get_full_name $cell] 1
  }
}
puts "eco: [dict size $port_cells] cells on port paths"
set delayed 0
foreach clock $eco_clocks {
  set window [expr {0.05 * [get_property [get_clocks $clock] period] - 10}]
  lassign [corner_arrivals $clock] arrivals means
  dict for {name corners} $arrivals {
    set cell_name [file dirname $name]
    if {![dict exists $port_cells $cell_name]} {
      continue
    }
    set cell [get_cells $cell_name]
    if {[get_property $cell ref_name] in $hard_blocks || [get_property $cell ref_name] in $memory_macros} {
      continue
    }
    set pin [get_pins $name]
    set count 0
    while {$count < 3} {
      set early 0
      set late 0
      dict for {corner time} [pin_arrivals $pin $clock] {
        set offset [expr {$time - [dict get $means $corner]}]
        if {$offset < -$window} {
          set early 1
        }
        if {$offset > $window - 20} {
          set late 1
        }
      }
      if {!$early || $late} {
        break
      }
      insert_clock_buffer $pin ${prefix}_port_delay_$delayed
      incr delayed
      incr count
    }
    if {$count} {
      set now [pin_arrivals $pin $clock]
      puts [format "eco: port register %s takes %d delay buffers: %s (means %s)" $name $count \
        [dict map {corner time} [dict get $arrivals $name] {format %.1f $time}] [dict map {corner time} $means {format %.1f $time}]]
      puts [format "eco:   now %s" [dict map {corner time} $now {format %.1f $time}]]
    }
  }
}
puts "eco: $delayed port register delay buffers"

# INPUT PORTS WITHOUT A BUFFER
# Sign-off wants a buffer between each input port and the logic. The scan inputs are joined to their
# chains after the port buffers are made, and on the routed slice of r44 scan_in[0] still drove the
# first flop's scan input directly, where the other chains' inputs had taken hold buffers. Such a
# port gets a BUFx2 at the pin, which takes all of its loads.
set port_buffered 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {[llength [get_clocks -quiet $name]]} {
    continue
  }
  set db_net [[$layout findBTerm $name] getNet]
  if {$db_net eq "NULL"} {
    continue
  }
  set net [get_nets -quiet [$db_net getName]]
  if {[llength $net] != 1} {
    error "eco: the net of input port $name is not found by its name [$db_net getName]"
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set bare 0
  foreach load $loads {
    set cell [get_cells -of_objects $load]
    if {![get_property $cell is_buffer] && [get_property $cell ref_name] ni [concat $hard_blocks $memory_macros]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set buffer_name ${prefix}_port_buffer_$port_buffered
  set buffer [make_instance $buffer_name BUFx2_ASAP7_75t_R]
  set buffered [make_net ${buffer_name}_out]
  foreach load $loads {
    disconnect_pin $net $load
    connect_pin $buffered $load
  }
  connect_pin $net [get_pins -of_objects $buffer -filter "direction == input"]
  connect_pin $buffered [get_pins -of_objects $buffer -filter "direction == output"]
  set box [[$layout findBTerm $name] getBBox]
  set core [$layout getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - 1000) / double($dbu)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - 1000) / double($dbu)}]
  place_inst -name $buffer_name -location [list $x $y] -status PLACED
  puts "eco: input port $name takes a buffer, $buffer_name"
  incr port_buffered
}

# NOTHING TO REPAIR
# A pass routes the whole layout again, 60 to 70 minutes on the slice at 39 GB (record r39), so a
# routed database that meets setup and hold at both corners with no slew or capacitance miss, and
# that took none of the edits above, is written out as it stands.
set edits [expr {$gates + $resized_clock + $split_clock + $sharpened + $delayed + $port_buffered}]
set clean [expr {$edits == 0 && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
  && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
if {$clean} {
  puts "eco: nothing to repair, the routed database is written out as it stands"
  foreach name $locked {
    [$layout findInst $name] setPlacementStatus PLACED
  }
  write_db $out/$output.odb
  exit 0
}

# REPAIR BY THRESHOLD VOLTAGE
# Every pass tries threshold-voltage swaps first (flow/vt_repair.tcl): drivers of nets over the
# slew limit to a faster flavour, cells on setup paths to a faster one where their hold slack
# leaves 5 ps, and cells on hold paths to a slower one where their setup slack leaves 30 ps. The
# swaps are made by the pass itself, since the resizer's own swap destroys the wires of the nets
# that it touches: on the slice of r44 its 9 swaps left 28 nets without a wire, which sign-off
# found open. The routed parasitics are then read again, since the wires are unchanged. A result
# that took no edit above, met setup and hold at both corners with no slew or capacitance miss,
# and kept every footprint and every wire, is written out with its routes as they stand. A result
# that meets them with the edits above only goes on to legalization and the route; otherwise the
# cell repairs below follow.
source $::env(FLOW_DIR)/vt_repair.tcl
proc wired_nets {layout} {
  set nets {}
  foreach net [$layout getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set nets [$net getName] 1
    }
  }
  return $nets
}
set wired [wired_nets $layout]
puts "eco: [vt_repair_slew $slew_limit_ps] drivers to a faster flavour for slew"
summary "after slew swaps"
puts "eco: [vt_repair_setup 15 5] cells to a faster flavour for setup"
summary "after setup swaps"
# After a swap the estimator takes the swapped cell's nets from their placement, and on the slice
# of r44 the estimates read setup at -1332.8 ps after the hold swaps, where the routed parasitics
# read +15.6 ps; so they are read again between the steps.
foreach corner {SS FF} {
  read_spef -corner $corner $out/reports/$input.spef
}
puts "eco: [vt_repair_hold 10 30] cells to a slower flavour for hold"
summary "after hold swaps"
foreach corner {SS FF} {
  read_spef -corner $corner $out/reports/$input.spef
}
summary "swaps on the routed parasitics"
set lost [expr {[dict size $wired] - [dict size [wired_nets $layout]]}]
puts "eco: $lost routed nets lost their wires"
set met [expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
  && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
if {$met && $edits == 0 && $lost == 0 && [footprints_kept $routed $layout]} {
  puts "eco: met by threshold-voltage swaps alone, the routes are kept"
  foreach name $locked {
    [$layout findInst $name] setPlacementStatus PLACED
  }
  write_db $out/$output.odb
  exit 0
}

# REPAIR
# Slew and capacitance first, with smaller margins than before routing since these are the
# extracted wires; then setup, to 15 ps past zero since the first pass's repair read +1.4 ps on
# the estimates of the nets that it changed and the routed result -15.5 ps (record r29); and hold
# to 10 ps past zero at FF as at the earlier stages.
if {!$met} {
  repair_design -slew_margin 10 -cap_margin 10
  summary "after repair_design"
  repair_timing -setup -setup_margin 15 -repair_tns 100
  summary "after setup repair"
  repair_timing -hold -hold_margin 10
  summary "after hold repair"

  # LEFTOVER HOLD MISSES
  # repair_timing -hold gave up on a few endpoints with RSZ-0064 on the routed top of record r52
  # (-18.5 ps at u_slice2/ch_req_op[0]).
  puts "eco: [delay_hold_endpoints $prefix] delay buffers ahead of endpoints that the hold repair left"
  summary "after leftover hold delays"
}

# LEGALIZATION
# A resized cell may no longer fit where it stood (ten overlaps on the top of record r28), so it is
# legalized with the new ones. A cell that only changed its threshold-voltage flavour keeps its
# footprint and pins, so it stays locked: on the routed slice of r44, 577 hold swaps freed by the
# master name alone were moved by the legalizer and pushed the route past its 200-cell limit.
proc resized {routed inst} {
  set was [lindex [dict get $routed [$inst getName]] 0]
  set now [[$inst getMaster] getName]
  if {[vt_base $was] eq "" || [vt_base $now] eq ""} {
    return [expr {$was ne $now}]
  }
  return [expr {[lindex [vt_base $was] 0] ne [lindex [vt_base $now] 0]}]
}
set unlocked 0
foreach name $locked {
  set inst [$layout findInst $name]
  if {$inst ne "NULL" && [resized $routed $inst]} {
    $inst setPlacementStatus PLACED
    incr unlocked
  }
}
puts "eco: $unlocked resized cells free to move"
# Each new or resized cell keeps a site free on either side, for the router's access to its
# neighbours' pins.
foreach inst [$layout getInsts] {
  if {![dict exists $routed [$inst getName]] || [resized $routed $inst]} {
    dpl::set_padding_inst $inst 1 1
  }
}
source $::env(FLOW_DIR)/channels.tcl
set row [block_row]
puts "eco: [move_off_blocks $row blocks] repair cells moved off the slices"
detailed_placement
foreach name $locked {
  set inst [$layout findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set changed 0
foreach inst [$layout getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $routed $name] || [dict get $routed $name] ne $now} {
    incr changed
  }
}
puts "eco: $changed cells new or changed"

# ROUTE
# The global router routes only the nets that the edits changed and keeps the guides of all the
# others. Where at most 200 cells are new or changed, the detailed router keeps every other wire
# and routes only the nets without one: the nets of new, moved or resized cells and of the cells
# within 2 um of them, whose wires are destroyed so that their pins' access stays open. Routing only
# the changed nets had stopped on a pin without an access point (DRT-1231 on
# u_refresh/u_hash/u_mul/_10287_/A, record r29; record r21), on an untouched neighbour, so if that
# route fails the pass destroys every wire and routes the whole layout again from the guides, as
# every pass did before (a whole route from new guides undid most of the repairs, record r23).
global_route -end_incremental -congestion_report_file $out/reports/${output}_congestion.rpt
proc destroy_wires {nets} {
  set destroyed 0
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}
set touched {}
foreach inst [$layout getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $routed $name]} {
    lappend touched $inst
  } elseif {[lrange [dict get $routed $name] 1 2] ne [lrange $now 1 2] || [resized $routed $inst]} {
    lappend touched $inst
  }
}
set routed_whole 1
if {[llength $touched] <= 200} {
  # Cells within 2 um of a touched cell are found through bins of 5 um.
  set reach [expr {round(2.0 * $dbu)}]
  set bin [expr {round(5.0 * $dbu)}]
  set hot {}
  foreach inst $touched {
    set box [$inst getBBox]
    for {set bx [expr {([$box xMin] - $reach) / $bin}]} {$bx <= ([$box xMax] + $reach) / $bin} {incr bx} {
      for {set by [expr {([$box yMin] - $reach) / $bin}]} {$by <= ([$box yMax] + $reach) / $bin} {incr by} {
        dict set hot $bx,$by 1
      }
    }
  }
  set nets {}
  foreach inst [$layout getInsts] {
    set box [$inst getBBox]
    set near 0
    for {set bx [expr {[$box xMin] / $bin}]} {!$near && $bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        if {[dict exists $hot $bx,$by]} {
          set near 1
          break
        }
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "eco: [llength $touched] cells new or changed, [destroy_wires [dict values $nets]] wires destroyed around them"
  if {[catch {detailed_route -output_drc $out/reports/${output}_drc.rpt -verbose 1} message]} {
    puts "eco: the route of the changed nets stopped ($message); the whole layout is routed again"
  } elseif {![design_is_routed -verbose]} {
    puts "eco: the route of the changed nets left nets unrouted; the whole layout is routed again"
  } else {
    set routed_whole 0
  }
}
if {$routed_whole} {
  puts "eco: [destroy_wires [$layout getNets]] routed nets to route again"
  detailed_route -output_drc $out/reports/${output}_drc.rpt -verbose 1
  if {![design_is_routed -verbose]} {
    error "eco: nets left unrouted"
  }
}
write_db $out/$output.odb
