# Stage timing summary

# The timer's own functions return seconds
proc picoseconds {seconds} {
  expr {$seconds * 1e12}
}

# Write the figures of one stage and print them
# Setup comes from the slow corner and hold from the fast corner when both
# are loaded, so the worst slacks over all corners are those figures.
proc report_stage_timing {stage file} {
  set cells 0
  set flops 0
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[$master isSequential]} {
      incr flops
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  sta::redirect_file_begin $file
  puts "stage $stage"
  puts [format "cells %d, sequential %d, cell area %.1f um2, fill and taps left out" $cells $flops $area]
  puts [format "setup wns %.1f ps, tns %.1f ps" [picoseconds [sta::worst_slack_cmd max]] \
    [picoseconds [sta::total_negative_slack_cmd max]]]
  puts [format "hold worst %.1f ps, tns %.1f ps" [picoseconds [sta::worst_slack_cmd min]] \
    [picoseconds [sta::total_negative_slack_cmd min]]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 3 -format end -digits 1
  report_checks -path_delay min -group_path_count 3 -format end -digits 1
  report_checks -path_delay max -digits 1 -fields {slew cap fanout}
  report_checks -path_delay min -digits 1
  sta::redirect_file_end
  note "$stage: [exec head -4 $file]"
}
