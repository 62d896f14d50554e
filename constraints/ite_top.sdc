# MODE
# Sign-off names func or shift. The implementation flow sets nothing and gets the flow variant, which
# times both modes' paths at the functional clocks.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "ite_top.sdc: unknown mode $mode"
}

# CORE CLOCK
set core_period [expr {$mode eq "shift" ? 10000.0 : 1111.0}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MESH CLOCK
set mesh_period [expr {$mode eq "shift" ? 10000.0 : 1000.0}]
create_clock -name mesh_clk -period $mesh_period [get_ports mesh_clk]
set_clock_uncertainty -setup 30 [get_clocks mesh_clk]
set_clock_uncertainty -hold 8 [get_clocks mesh_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram views are typical only (0.7 V, 25 C), so their delays and checks carry 10% each way.
foreach macro {fakeram7_64x256 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

# SCAN ENABLE
if {$mode eq "func"} {
  # Functional mode holds the scan enable low.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode holds the scan enable high, so every chain shifts.
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set mesh_arrival [at_mean_arrival mesh_clk]

# RESETS
# Both resets are asynchronous at the pins and enter through two-flop synchronizers on their own clocks.
# The bound keeps each reset's wire to its synchronizer within one cycle of that clock.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n] ;# the synchronizer samples an asynchronous level
set_max_delay 1000 -ignore_clock_latency -from [get_ports mesh_rst_n]
set_false_path -hold -from [get_ports mesh_rst_n] ;# the synchronizer samples an asynchronous level

# CHANNEL LINKS
set channel_delay 400
set channel_inputs [get_ports -filter "direction == input" {ch0_* ch1_* ch2_* ch3_*}]
set channel_outputs [get_ports -filter "direction == output" {ch0_* ch1_* ch2_* ch3_*}]
set_input_delay {*}$core_arrival -max $channel_delay $channel_inputs
set_input_delay {*}$core_arrival -min 0 $channel_inputs
set_output_delay {*}$core_arrival -max $channel_delay $channel_outputs
set_output_delay {*}$core_arrival -min 0 $channel_outputs

# PAD LINK
set pad_delay 550
set pad_inputs [get_ports {pad_req_ready pad_rsp_*}]
set pad_outputs [get_ports {pad_req_valid pad_req_id* pad_req_key* pad_req_addr* pad_req_ctr* pad_alarm*}]
set_input_delay {*}$core_arrival -max $pad_delay $pad_inputs
set_input_delay {*}$core_arrival -min 0 $pad_inputs
set_output_delay {*}$core_arrival -max $pad_delay $pad_outputs
set_output_delay {*}$core_arrival -min 0 $pad_outputs

# ORDERING MONITOR
# The monitor outputs leave on the north edge beside the pad link and take its budget.
set_output_delay {*}$core_arrival -max $pad_delay [get_ports pmu_ord_*]
set_output_delay {*}$core_arrival -min 0 [get_ports pmu_ord_*]

# MESH SEGMENT
set mesh_delay 500
set_input_delay {*}$mesh_arrival -max $mesh_delay [get_ports mesh_in_*]
set_input_delay {*}$mesh_arrival -min 0 [get_ports mesh_in_*]
set_output_delay {*}$mesh_arrival -max $mesh_delay [get_ports mesh_out_*]
set_output_delay {*}$mesh_arrival -min 0 [get_ports mesh_out_*]

# SCAN PORTS
# Chains 0 to 35 shift on clk and chains 36 and 37 on mesh_clk. The tester gets half the cycle at
# each end.
set core_scan_delay [expr {0.5 * $core_period}]
set mesh_scan_delay [expr {0.5 * $mesh_period}]
set mesh_scan_in [get_ports {scan_in[36] scan_in[37]}]
set mesh_scan_out [get_ports {scan_out[36] scan_out[37]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_arrival -max $core_scan_delay $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max $core_scan_delay $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_input_delay {*}$mesh_arrival -max $mesh_scan_delay $mesh_scan_in
set_input_delay {*}$mesh_arrival -min 0 $mesh_scan_in
set_output_delay {*}$mesh_arrival -max $mesh_scan_delay $mesh_scan_out
set_output_delay {*}$mesh_arrival -min 0 $mesh_scan_out

# FLOW VARIANT
# The free scan enable is timed over the whole cycle of both clocks, since it settles while the clocks
# are slow. It is the only signal that reaches both domains, and the two clocks are asynchronous, so
# neither clock's copy of its delay is timed into the other domain.
if {$mode eq "flow"} {
  set_input_delay {*}$core_arrival -max 0 [get_ports scan_en]
  set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
  set_input_delay {*}$mesh_arrival -max 0 -add_delay [get_ports scan_en]
  set_input_delay {*}$mesh_arrival -min 0 -add_delay [get_ports scan_en]
  set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks mesh_clk]

  # Changes of the scan enable are timed at nine functional cycles. Both sign-off modes hold it
  # constant, so no sign-off mode times it, and it changes only between shift and capture at the
  # 10 ns shift clock. At one functional cycle the slices' 686 ps scan_en setup and the 300 ps to
  # reach them made it the worst path of the top (record r15), and repair worked on it in vain.
  set_multicycle_path -setup 9 -from [get_ports scan_en]
  set_multicycle_path -hold 8 -from [get_ports scan_en]

  # The scan inputs reach only the scan input of the first register of each chain, here or in a
  # slice. Functional mode holds the scan enable low, so no register takes them, and shift mode
  # times them at the 10 ns shift clock, at least nine cycles of either clock. Timed at one
  # functional cycle, the chains of slice 0, whose ports stand beside slice 2, missed setup by up to
  # 73.3 ps on the global routes of the designed tree (record r42), and repair worked on them in
  # vain. So the flow times them at nine cycles, as the shift mode does, and holds them at the same
  # edge. The premise is checked on every read: a scan input that reaches any other endpoint
  # stops the flow.
  foreach port [get_ports scan_in*] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[get_property $pin lib_pin_name] ne "SI"
          && ![string match "scan_in*" [get_property $pin lib_pin_name]]} {
        error "ite_top.sdc: [get_full_name $port] reaches [get_full_name $pin], not a scan input"
      }
    }
  }
  set_multicycle_path -setup 9 -from [get_ports scan_in*]
  set_multicycle_path -hold 8 -from [get_ports scan_in*]
}
