set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)
source $::env(CONFIG)
set threads 8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads
suppress_message STA 1212

# LIBERTY
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
foreach vt $threshold_voltages {
  foreach lib [lsort [glob $platform/lib/asap7sc7p5t_*_${vt}_${corner}_*.lib]] {
    read_liberty $lib
  }
}
foreach macro $memory_macros {
  read_liberty $platform/lib/$macro.lib
}
foreach block $hard_blocks {
  read_liberty $::env(BUILD_DIR)/$block/$::env(BLOCK_VIEWS)/${block}_$corner.lib
}
