# Placed timing at the slow corner

source [file join [file dirname [info script]] load.tcl]
load_design $build/detail_place.odb

# Estimate wires
# The 5% OCV and the SRAM derates come with the constraints.
estimate_parasitics -placement

# Summary
set reports $build/reports
sta::redirect_file_begin $reports/timing_place_summary.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
sta::redirect_file_end
note "timing: [exec cat $reports/timing_place_summary.rpt]"

# Worst paths in each group
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/timing_place_hold.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/timing_place.rpt
note "timing: reports in $reports"
