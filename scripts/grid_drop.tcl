read_db $::env(DROP_DB)

# RESISTANCES
# Only a memory macro's Liberty is read, for the units of setRC.tcl, so that no standard cell
# draws a power of its own beside the listed ones.
read_liberty $::env(PLATFORM_DIR)/lib/fakeram7_64x28.lib
source $::env(PLATFORM_DIR)/setRC.tcl
foreach layer {M4 V4 M5 V5 M6} {
  puts "grid_drop: $layer [[[ord::get_db_tech] findLayer $layer] getResistance] ohm"
}

# SUPPLIES
set block [ord::get_db_block]
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage 0.7 }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# INSTANCE POWERS
# Each macro draws the limits file's macro_mw on top of its Liberty power. Instances of the routed
# netlist that the database lacks (tree and repair buffers on a placed one) are left out, and are
# counted in the log.
set extra_watts {}
set limits [open $::env(DROP_LIMITS)]
foreach line [split [read $limits] "\n"] {
  if {[regexp {^macro_mw\.(\S+)\s*=\s*(\S+)} $line -> master milliwatts]} {
    dict set extra_watts $master [expr {$milliwatts * 1e-3}]
  }
}
close $limits
if {![dict size $extra_watts]} {
  error "grid_drop: no macro_mw in $::env(DROP_LIMITS)"
}

set powers [open $::env(DROP_POWERS)]
gets $powers
set found 0
set missing 0
while {[gets $powers line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage total
  set name [string map {"\[" "\\\[" "\]" "\\\]"} $name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  if {[dict exists $extra_watts $cell]} {
    set total [expr {$total + [dict get $extra_watts $cell]}]
  }
  set_pdnsim_inst_power -inst $name -power $total
  incr found
}
close $powers
puts "grid_drop: $found instances with power, $missing not in the database"

# DROP
# The solver's default sources stand on the M6 supply pins. On record r30's routed slice they read
# 0.60% on VDD and VSS, where sign-off read 0.56%.
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(DROP_OUT)/$net.voltage.csv -enable_em \
    -em_outfile $::env(DROP_OUT)/$net.current.csv
}
