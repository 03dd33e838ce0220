# Global route

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_regions.tcl]
source [file join [file dirname [info script]] route_reports.tcl]
source [file join [file dirname [info script]] trunk_layers.tcl]
set_thread_count $::env(ROUTE_THREADS)
set reports $build/reports

set ::clock_tree_built 1
load_design $build/repair_shift.odb {slow fast}

# Routing layers
# Signals stay on M2 to M7, since M8 and M9 belong to the chip's grid. The
# clock range applies to every clock net above the leaves, the tree's upper
# levels and the branch delay chains too, so it spans M4 to M7: on M6 and M7
# alone the first trial kept its overflow through 50 rounds. The trunk and
# spine are moved to M6 and M7 after routing, below.
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep the non-default rule on the trunk and spine only
# The tree builder gives its root nets double spacing as well, and the
# router had to drop it on the storage gates' roots to relieve congestion.
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
    $net setNonDefaultRule NULL
  }
}

# Capacity
# M2 and M3 carry most pin access and the M2 rails leave them the least room,
# so they are reduced more than the upper layers. Over the park-buffer macros
# M6 is the only free horizontal layer, and a reduction of 0.2 on M4 to M7
# left 334 overflows there and on the trunk layers, so they keep 0.1.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.1

# Route
# The database is written even with overflow left, so that the congestion
# report and the layout can be read. Detailed routing starts only from a
# global route without overflow.
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints_again $::env(SDC_FILE)
estimate_parasitics -global_routing
report_stage_timing global_route_before $reports/global_route_before.rpt

# Repair slew and capacitance with global-route parasitics
# repair_design after the tree sees placement parasitics alone, which gave the
# storage-gate clones' test-enable nets about 200 ps of slew where global
# routing gave 355 and the routed extraction 394 (run 13). Here it runs again
# on the global routes, with the scan enable and test mode freed as in the
# repair stage, keeping a fifth of the limit in hand for detailed routing.
# On run 17's global route this took 142 buffers on 82 nets and left the
# worst slew at 258 ps and no violation, with setup and hold unchanged
# (run 17f). Hold is not repaired here: the ECO stage on the routed database
# makes the last hold fixes.
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
}
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt

# Trunk and spine on M6 and M7
# Their runs on M4 and M5 move up two layers in the same gcells (see
# trunk_layers.tcl). On run 18's tree stage this brought the latest clk_core
# arrival at global route from 675.3 to 618.4 ps at SS (run 18a).
lift_trunk_and_spine $build
estimate_parasitics -global_routing

# Report with the constraints as signed off
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
report_stage_timing global_route $reports/global_route.rpt
report_clock_regions $reports/global_route_regions.rpt
note "global_route: insertion delay\n[exec cat $reports/global_route_regions.rpt]"
grt::report_layer_wire_lengths 1 0

write_db $build/global_route.odb
note "globally routed database written"
