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

# Route without the maze log
# With -output_maze the router's memory grew from 4.8 to 43 GB during its
# first iteration in run 10, and no maze log was ever read.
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
