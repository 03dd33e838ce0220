# Filler and final checks

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_regions.tcl]
source [file join [file dirname [info script]] route_reports.tcl]
set_thread_count $::env(ROUTE_THREADS)
set reports $build/reports

set ::clock_tree_built 1
load_design $build/detail_route.odb {slow fast}

# Fill every empty site
# Plain fillers only, because decap cells placed after routing can break the
# spacing to wires. The taps stay where they are.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# Final checks
check_antennas -report_file $reports/antennas.rpt
if {![design_is_routed]} {
  error "some nets are not routed"
}
check_power_grid -net VDD
check_power_grid -net VSS

report_trunk_layers $reports/final_trunk.rpt
note "routed: trunk and spine wires\n[exec cat $reports/final_trunk.rpt]"

# Write the database before extraction, which drops the router's patches
write_db $build/routed.odb
write_def $build/routed.def

# Extract and report both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/routed.spef
read_spef -corner slow $build/routed.spef
read_spef -corner fast $build/routed.spef
read_constraints_again $::env(SDC_FILE)
report_stage_timing routed $reports/routed.rpt
report_clock_regions $reports/routed_regions.rpt
note "routed: insertion delay\n[exec cat $reports/routed_regions.rpt]"
grt::report_layer_wire_lengths 0 1
note "routed database written"
