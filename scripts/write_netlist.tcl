# Physical-only cells carry no logic and have no simulation model, so they are left out.
read_db $::env(ODB)
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST)
