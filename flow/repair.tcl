# Timing repair after the clock tree

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_regions.tcl]
source [file join [file dirname [info script]] route_reports.tcl]
set_thread_count $::env(ROUTE_THREADS)
set reports $build/reports

# Load both corners with propagated clocks
set ::clock_tree_built 1
load_design $build/cts.odb {slow fast}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints_again $::env(SDC_FILE)
estimate_parasitics -placement
report_stage_timing repair_before $reports/repair_before.rpt

# Free the scan enable for repair
# The shift paths only get hold repair while scan_en and test_mode are not
# held by case analysis. Both muxes still pass clk_core and hclk alone,
# because scan_clk has no clock in this mode.
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
}

# Repair slew and capacitance, scan nets included
# Routing added up to 250 ps of slew on long nets in run 07, so the repair
# keeps a fifth of the limit in hand.
repair_design -slew_margin 20 -cap_margin 10

# Repair setup on the worst fifth of the failing endpoints
# Cloning leaves each storage gate's enable driving up to 40 clones, and the
# buffer trees that repair_design builds on those nets are timed only here.
repair_timing -setup -skip_last_gasp -repair_tns 20
report_stage_timing repair_setup $reports/repair_setup.rpt

# Repair hold with a margin for routing
# Routing took up to 57 ps of hold slack at FF from the 5 ps left here in
# run 10, so the margin is 15 ps, and the rest goes to the ECO stage.
repair_timing -hold -hold_margin 15

# Legalize
detailed_placement
check_placement
estimate_parasitics -placement

# Report with the constraints as signed off
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage_timing repair $reports/repair.rpt
report_clock_regions $reports/repair_regions.rpt
note "repair: insertion delay\n[exec cat $reports/repair_regions.rpt]"

write_db $build/repair.odb
note "repaired database written"
