# Global route

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_regions.tcl]
source [file join [file dirname [info script]] route_reports.tcl]
set_thread_count $::env(ROUTE_THREADS)
set reports $build/reports

set ::clock_tree_built 1
load_design $build/repair.odb {slow fast}

# Routing layers
# Signals stay on M2 to M7, since M8 and M9 belong to the chip's grid. The
# clock range applies only to clock nets above the leaves, so the trunk, the
# spine and the upper tree levels go on M6 and M7, and leaf nets keep the
# signal range.
set_routing_layers -signal M2-M7 -clock M6-M7

# Capacity
# M2 and M3 carry most pin access and the M2 rails leave them the least room,
# so they are reduced more than the upper layers. Over the park-buffer macros
# M6 is the only free horizontal layer, and a reduction of 0.2 on M4 to M7
# left 334 overflows there and on the trunk layers, so they keep 0.1.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.1

# Route
# global_route stops with an error if overflow remains, and the congestion
# report is then left for the markers.
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing global_route_before $reports/global_route_before.rpt

# Repair with wire parasitics
# The router marks the nets that repair changes, and only those and the
# nets that legalizing moves are routed again. Repair runs before the
# incremental window opens, because inside it the resizer stopped with
# RSZ-0074 in a trial on a routed database.
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
}
repair_design
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# Report with the constraints as signed off
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
report_stage_timing global_route $reports/global_route.rpt
report_clock_regions $reports/global_route_regions.rpt
note "global_route: insertion delay\n[exec cat $reports/global_route_regions.rpt]"
grt::report_layer_wire_lengths 1 0

write_db $build/global_route.odb
note "globally routed database written"
