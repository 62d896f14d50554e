# MODE
# Sign-off names func or shift. The implementation flow sets nothing and gets the flow variant, which
# times both modes' paths at the functional clock.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "ite_slice.sdc: unknown mode $mode"
}

# CORE CLOCK
set core_period [expr {$mode eq "shift" ? 10000.0 : 1111.0}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram views are typical only (0.7 V, 25 C), so their delays and checks carry 10% each way.
foreach macro {fakeram_256x64 fakeram7_64x28} {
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

# CHANNEL PORT
# The top adds only its port buffer and the strip wire (about 100 ps) to the 400 ps link budget.
# The slice keeps the other 55% because ch_rsp_ready steers the response register in the same cycle.
set channel_delay [expr {0.45 * $core_period}]
set channel_inputs [get_ports {ch_req_valid ch_req_op* ch_req_tag* ch_req_addr* ch_req_data* ch_req_last ch_rsp_ready}]
set channel_outputs [get_ports {ch_req_ready ch_rsp_valid ch_rsp_op* ch_rsp_tag* ch_rsp_addr* ch_rsp_data* ch_rsp_minor* ch_rsp_status* ch_rsp_last}]
set_input_delay {*}$core_arrival -max $channel_delay $channel_inputs
set_input_delay {*}$core_arrival -min 0 $channel_inputs
set_output_delay {*}$core_arrival -max $channel_delay $channel_outputs
set_output_delay {*}$core_arrival -min 0 $channel_outputs

# TOP PORT
# Every north-edge port is registered inside the slice, so the slice keeps 20% of the cycle at each end
# and a slice-to-slice path through the top gets the middle 60%.
set top_delay [expr {0.8 * $core_period}]
set top_inputs [get_ports {rst_n slice_id* xi_req_* xi_rsp_* ord_query_* ord_grant_* pad_req_credit pad_rsp_* cfg_*}]
set top_outputs [get_ports {xo_req_* xo_rsp_* ord_evict_* ord_hit* pad_req_valid pad_req_tag* pad_req_addr* pad_req_ctr* alarm_* ready_state}]
set_input_delay {*}$core_arrival -max $top_delay $top_inputs
# Every north input comes from a register in the top or in another slice, behind its clock-to-output
# and the strip wire, so the slice counts on the earliest arrival that the top delivers, by group.
# In flat timing of both routed levels at FF the earliest arrivals after the slice's mean clock were
# 21.3 ps on xi_req_*, 30.6 ps on ord_query_*, 40.6 ps on scan_in, 57.9 ps or more on the response,
# grant, pad and reset inputs, and 11.4 to 49.0 ps on cfg_* (record r36). At 20 ps throughout, the
# slice's global routes still missed hold by up to 10.0 ps on xi_rsp_ctr and 9.1 ps on xi_req_node,
# where the port window leaves no setup for hold buffers. The top's hold repair pads the pins that
# arrive earlier than these budgets, against the slice's timing view.
set_input_delay {*}$core_arrival -min 30 [get_ports {xi_req_* ord_query_*}]
set_input_delay {*}$core_arrival -min 50 [get_ports {rst_n xi_rsp_* ord_grant_* pad_req_credit pad_rsp_*}]
set_input_delay {*}$core_arrival -min 20 [get_ports {slice_id* cfg_*}]
set_output_delay {*}$core_arrival -max $top_delay $top_outputs
# Every north output is captured by a register in the top or in another slice. In flat timing of both
# routed levels at FF, the earliest arrival at the slice pin that still met hold there, after the
# slice's mean clock, was at most 5.0 ps on pad_req_*, 3.3 ps on ord_evict_*, -3.1 ps on xo_rsp_*
# and -12.4 ps or less on the others (record r43). A group's minimum output delay is the negative of
# its figure plus a 10 ps margin, rounded to 5 ps, and the slice's 8 ps hold uncertainty comes on top.
# Where the top accepts an output before the mean clock (xo_req_*, ord_hit, alarm_*, ready_state,
# scan_out) the minimum stays at 0.
set_output_delay {*}$core_arrival -min -15 [get_ports {ord_evict_* pad_req_valid pad_req_tag* pad_req_addr* pad_req_ctr*}]
set_output_delay {*}$core_arrival -min -10 [get_ports {xo_rsp_*}]
set_output_delay {*}$core_arrival -min 0 [get_ports {xo_req_* ord_hit* alarm_* ready_state}]

# SCAN PORTS
set_input_delay {*}$core_arrival -max $top_delay [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 30 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max $top_delay [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]

# FLOW VARIANT
# The free scan enable is timed over the whole cycle, since it settles while the clock is slow.
if {$mode eq "flow"} {
  set_input_delay {*}$core_arrival -max 0 [get_ports scan_en]
  set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]

  # Changes of the scan enable are timed at nine functional cycles, as at the top. Both sign-off
  # modes hold it constant, and it changes only between shift and capture at the 10 ns shift clock.
  # At one cycle its tree to 16,029 scan flops, 13 clock gates and the macros' enables read -266 ps
  # on the slice's global routes before repair (record r42). The timing views leave these two
  # lines out, so the top's own multicycle path decides.
  set_multicycle_path -setup 9 -from [get_ports scan_en]
  set_multicycle_path -hold 8 -from [get_ports scan_en]
}
