# DON'T-USE CELLS OF THE PLACEMENT AND REPAIR STAGES
# Synthesis maps no scan flop (dont_use_cells), and the floorplan stage swaps each flop for the
# SDFH of its size. A level may list repair_dont_use_cells without the SDFH sizes so that repair
# can size those flops like any driver: at the top, scan flops' QN outputs read up to 450 ps of
# slew on the global routes of record r26 and could not be sized up.
if {[info exists repair_dont_use_cells]} {
  set_dont_use [get_lib_cells $repair_dont_use_cells]
} else {
  set_dont_use [get_lib_cells $dont_use_cells]
}
