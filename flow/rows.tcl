source $::env(FLOW_DIR)/load.tcl
read_db $out/2_3_pins.odb

# TAPS AND ROW CUTS
# The rows stop a halo short of every macro, and the short rows left in the channels between
# macros are removed, so those channels stay free of cells. Taps follow the platform's 25 um rule.
# A level may set row_halo_y to stop the rows further above and below a macro than the halo.
if {![info exists row_halo_y]} {
  set row_halo_y $macro_halo
}
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $row_halo_y \
  -row_min_width $row_min_width

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $out/2_4_rows.odb
