source $::env(FLOW_DIR)/load.tcl
read_db $out/final.odb
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
set ::clock_tree_built 1

# CONSTRAINTS BY MODE
# Each mode's SDC is written as sign-off reads it: the extracted parasitics first, then the
# committed SDC with SIGNOFF_MODE set, so the reference pins of the port budgets are the same.
if {[info exists ::env(MODE)]} {
  read_spef $out/final.spef
  set ::env(SIGNOFF_MODE) $::env(MODE)
  read_sdc $::env(SDC_FILE)
  write_sdc -digits 3 $handoff/${design}_$::env(MODE).sdc
  exit
}

# CONSTRAINTS FOR THE MODEL
# As for the views that the top is built on: the flow variant of the SDC without set_driving_cell,
# since write_timing_model would count the port driver into every arc.
set source [open $::env(SDC_FILE)]
set copy [open $handoff/${design}_model_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $handoff/${design}_model_$corner.sdc
file delete $handoff/${design}_model_$corner.sdc
read_spef $out/final.spef

# TIMING MODEL
set library $handoff/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $library.new
set file [open $library.new]
set model [read $file]
close $file
regexp {nom_voltage\s*:\s*([\d.]+)} $model -> voltage
regexp {nom_temperature\s*:\s*(-?[\d.]+)} $model -> temperature
set file [open $library w]
puts $file "/* $design at $corner ($voltage V, [format %g $temperature] C), from its routed database and extracted parasitics
   with propagated clocks, under [file tail $::env(SDC_FILE)] in its flow variant without port drivers.
   The fakeram Liberty views are typical only (0.7 V, 25 C) and serve at every corner, so every
   arc through an SRAM macro is an estimate at SS and FF. */"
puts -nonewline $file $model
close $file
file delete $library.new

if {$corner ne "SS"} {
  exit
}

# NETLISTS
# One netlist without the physical-only cells, and one with them and the supply connections.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells [lsort -unique $physical] $handoff/$design.v
write_verilog -include_pwr_gnd $handoff/${design}_physical.v

# ABSTRACT
# The grid makes its supply pins on one layer. Straps on SUPPLY_PIN_LAYERS become pins as well, in
# this session only, so the abstract offers them to the level above.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[info exists ::env(SUPPLY_PIN_LAYERS)]} {
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [lsearch $::env(SUPPLY_PIN_LAYERS) [[$wire getTechLayer] getName]] < 0} {
          continue
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
}
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
