# Extraction and timing report of the cell ECO's database
#
# This runs in a session of its own. In run 15 the ECO session itself wrote
# its database and then stopped with a double free in extraction, after
# routing for over an hour.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_regions.tcl]
source [file join [file dirname [info script]] route_reports.tcl]
set_thread_count $::env(ROUTE_THREADS)
set reports $build/reports

set ::clock_tree_built 1
load_design $build/eco_route.odb {slow fast}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_route.spef
read_spef -corner slow $build/eco_route.spef
read_spef -corner fast $build/eco_route.spef
read_constraints_again $::env(SDC_FILE)
report_stage_timing eco_route $reports/eco_route.rpt
report_clock_regions $reports/eco_route_regions.rpt
note "ECO report written"
