# Detailed route

source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(ROUTE_THREADS)
set reports $build/reports

set ::clock_tree_built 1
load_design $build/global_route.odb slow
if {![grt::have_routes]} {
  error "global_route.odb holds no global routes"
}

# Route up to M7
# The top layer is the specification's. The layer ranges are those of the
# global route, whose guides the router reads from the database.
set_routing_layers -signal M2-M7 -clock M4-M7

# Route
# The router's memory grows from about 5 to 48 GB in its first iteration,
# with or without a maze log (runs 10 and 12), so nothing else large may run
# beside it on a 48 GB machine.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 40 -verbose 1

write_db $build/detail_route.odb

# Count what the router left open
set markers [detailed_route_num_drvs]
note "detail_route: $markers violations left by the router"
if {![design_is_routed]} {
  error "some nets are not routed"
}
if {$markers > 0} {
  note "detail_route: the router left $markers violations, see $reports/route_drc.rpt"
}
note "routed database written"
