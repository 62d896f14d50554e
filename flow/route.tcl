set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)
read_db $out/6_1_global.odb
if {![grt::have_routes]} {
  error "route: 6_1_global.odb holds no global routes"
}

# DETAILED ROUTE
detailed_route -output_drc $out/reports/6_route_drc.rpt -verbose 1
if {![design_is_routed -verbose]} {
  error "route: nets left unrouted"
}
write_db $out/6_route.odb
