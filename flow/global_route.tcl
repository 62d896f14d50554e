set platform $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)
source $::env(CONFIG)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# LIBERTY AT SS AND FF
source $::env(FLOW_DIR)/corners.tcl

read_db $out/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/dont_use.tcl

# BLOCKS AND CHANNELS
# The global router took no account of the blocks' own obstructions: its resource on M2 to M6
# came out as if the slices were not there, and a configuration wire crossed slice 0 on M3, where
# the detailed router cannot follow (record r15). Each routing layer that a block obstructs is
# therefore also closed in the design over the block, 0.5 um in from its edges so that its pins
# (0.24 um deep) stay reachable. Beside the slice row, the die's edges and each slice's empty east
# margin are closed below M6 as well: wires from the port strip to the hub took M3 there, and one
# of them 778 ps. The channels between the slices hold rows for repeaters and stay open.
set layout [ord::get_db_block]
set dbu [$layout getDbUnitsPerMicron]
set inset [expr {round(0.5 * $dbu)}]
set routing_top [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set slices {}
foreach inst [$layout getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] in $hard_blocks} {
    lappend slices [$inst getBBox]
  }
  set layers {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $routing_top} {
      lappend layers [$layer getName]
    }
  }
  set outline [$inst getBBox]
  foreach name [lsort -unique $layers] {
    odb::dbObstruction_create $layout [[ord::get_db_tech] findLayer $name] [expr {[$outline xMin] + $inset}] \
      [expr {[$outline yMin] + $inset}] [expr {[$outline xMax] - $inset}] [expr {[$outline yMax] - $inset}]
  }
}
set slices [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $slices]
set tech [ord::get_db_tech]
if {[llength $slices]} {
  set die [$layout getDieArea]
  set margin [expr {round(3.0 * $dbu)}]
  set edges [list [$die xMin] [expr {[[lindex $slices 0] xMin] + $inset}]]
  foreach slice [lrange $slices 0 end-1] {
    lappend edges [expr {[$slice xMax] - $margin}] [$slice xMax]
  }
  lappend edges [expr {[[lindex $slices end] xMax] - $margin}] [$die xMax]
  set bottom [tcl::mathfunc::max {*}[lmap slice $slices {$slice yMin}]]
  set top [tcl::mathfunc::min {*}[lmap slice $slices {$slice yMax}]]
  foreach {west east} $edges {
    foreach layer {M2 M3 M4 M5} {
      odb::dbObstruction_create $layout [$tech findLayer $layer] $west $bottom $east $top
    }
  }
}
puts "global_route: [llength [$layout getObstructions]] routing obstructions over blocks and channels"

# LAYER ADJUSTMENTS
# At the platform's 0.25 on every layer the slice routed globally without overflow, but detailed
# routing kept most of its violations on M2 and M3 (end-of-line keep-out, spacing, shorts) while
# M6 carried 2% of the wire. M2 and M3 keep more room free here, and M5 to M7 take the rest; at
# global route that moved 98,000 um off M2 and M3 for 2% more wire.
if {![info exists route_adjustments]} {
  set route_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.15 M6 0.1 M7 0.1}
}
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $min_routing_layer] getRoutingLevel]
set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach {layer adjustment} $route_adjustments {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level >= $lowest && $level <= $highest} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# CONSTANT NETS
# On the designed tree's global routes 70 loads in the crossbar and the pinned store read up to
# 482 ps of slew behind gates that drive a constant, which the repair skips (record r42). They take
# tie cells before the global route, so that the routes carry them and the ECO pass finds none.
# Replaced between an incremental route's start and end, the deleted nets stayed in the
# estimator's list, and the next estimate stopped the stage on EST-0104 (top of record r44).
source $::env(FLOW_DIR)/clock_buffers.tcl
source $::env(FLOW_DIR)/constants.tcl
if {$route_repair} {
  lassign [replace_constant_gates route_constant $tie_low_cell $tie_high_cell] gates tied
  puts "global_route: $gates constant gates replaced by $tied tie cells"
  detailed_placement
}

# GLOBAL ROUTE
# Without -allow_congestion the router stops on any overflow left, so detailed routing starts only
# from a clean global route.
global_route -congestion_report_file $out/reports/6_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# REPAIR ON GLOBAL ROUTES
# The second repair_design takes the slew misses that gate cloning leaves; on the slice it found
# scan-enable clones driven at 666 ps. On the top of record r11 the first repair_design rerouted a
# net for every repeater and had not ended after 15 minutes on one thread, and with placement
# estimates instead the router's callbacks crashed (signal 11), so the repairs stay on global-route
# parasitics and the routes before them are saved. Setup is repaired to 30 ps past zero, since the
# extracted routes of the slice read 35 ps worse than its global routes (record r16).
write_db $out/6_0_global.odb
if {$route_repair} {
  # Slew target
  # On the slice of r42, nets estimated over 100 ps of slew on global routes read a median 2 to 4%
  # and a tenth of them over 14% more once routed, up to 1.31 times, and two nets crossed the
  # Liberty limit of 320 ps only on their routes (u_pvt/net11772, 60 pins, 297 ps estimated and 332
  # ps routed; walk_fill_data[44], 253 and 325 ps), which an ECO pass can mend only with new cells
  # and a whole route. Here the repairs aim at 250 ps less their margin, so that 1.31 times the
  # estimate stays under the limit. The limit holds in this session only: sign-off and the ECO
  # pass read the Liberty limit.
  set_max_transition 250 [current_design]
  repair_design -slew_margin 20 -cap_margin 10
  repair_timing -setup -repair_tns 100 -setup_margin 30
  repair_timing -hold -hold_margin 10
  repair_design -slew_margin 20 -cap_margin 10
  global_route -start_incremental
  source $::env(FLOW_DIR)/channels.tcl
  set row [block_row]
  puts "global_route: [move_off_blocks $row blocks] repair cells moved off the slices"
  if {[llength [dict get $row channels]]} {
    set repeated [add_channel_repeaters $row SIGNAL $repeater_cell route_repeater]
    puts "global_route: [llength $repeated] nets across the block row take channel repeaters"
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/reports/6_congestion_repair.rpt

  # HOLD AFTER THE REPAIR'S ROUTES
  # The hold repair times its new nets on placement estimates. On the slice of r46 it ended at
  # +7.5 ps at FF, and once its 1,473 buffers were legalized and their nets routed, the scan shifts
  # between eviction buffers (gated clocks 66 ps apart) read -17.7 ps. Up to two more rounds repair
  # hold on the routed repair, each routed again, while any hold miss is left.
  for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -global_routing
    set hold [sta::worst_slack_cmd min]
    puts [format "global_route: hold %s ps before round %d" [sta::format_time $hold 1] $round]
    if {$hold >= 0} {
      break
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin 10
    puts "global_route: [move_off_blocks $row blocks] repair cells moved off the slices"
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/reports/6_congestion_repair.rpt
  }
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ANTENNAS
# ASAP7 has no antenna rules, so this finds nothing unless the technology LEF gains some.
if {[check_antennas -report_file $out/reports/6_antennas.txt]} {
  error "global_route: antenna violations, see $out/reports/6_antennas.txt"
}
write_db $out/6_1_global.odb
