# Hold repair in shift mode

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_regions.tcl]
source [file join [file dirname [info script]] route_reports.tcl]
set_thread_count $::env(ROUTE_THREADS)
set reports $build/reports

# Load both corners with the shift constraints alone
# scan_in has budgets only in this mode, and its chain heads missed hold by
# up to 142 ps in run 10. The port budgets use reference pins, which OpenSTA
# cannot replace, so this mode gets a session of its own.
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $build/repair.odb
read_sdc $::env(SHIFT_SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_stage_timing repair_shift_before $reports/repair_shift_before.rpt

# Repair hold with the margin of the functional repair
# Setup in this mode has 10 ns to spare.
repair_timing -hold -hold_margin 15

# Legalize and report
detailed_placement
check_placement
estimate_parasitics -placement
report_stage_timing repair_shift $reports/repair_shift.rpt

write_db $build/repair_shift.odb
note "shift-mode repair written"
