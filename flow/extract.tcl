set platform $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)
source $::env(CONFIG)
set_thread_count $::env(THREADS)

# EXTRACTION OF THE ROUTED DATABASE
# The extraction drops the router's patches from the database in memory, so the edits that use
# these parasitics are made in a session of their own. ECO_INPUT names the routed stage that the
# ECO pass reads: the detailed route, or the previous pass.
set input $::env(ECO_INPUT)
read_db $out/$input.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/reports/$input.spef
