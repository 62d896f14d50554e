source $::env(FLOW_DIR)/load.tcl
read_db $out/$::env(STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl

# The placement estimates, as the tree stage's own repair sees them
estimate_parasitics -placement -spef_file $out/reports/$::env(STAGE)_estimate.spef
