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
read_constraints_again $::env(SHIFT_SDC_FILE)

# Free test_mode
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so with
# test_mode held every register behind a regional or storage gate was untimed
# here, the chain heads among them. Free, test_mode still lets the root muxes
# pass scan_clk alone, the only clock of this mode. The port budgets above
# were measured with test_mode held, as sign-off reads them.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
report_stage_timing repair_shift_before $reports/repair_shift_before.rpt

# Leave the functional inputs to the functional repair
# Here they count from scan_clk's mean arrival with both corners loaded.
# The first run 13 repair put a hold buffer of 138 ps at SS on mem_wd_ready,
# which drives storage-gate enables, so func setup fell from -49.6 to
# -203.8 ps. Sign-off found no functional input short of hold in shift mode
# in run 12.
set functional_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {![string match scan_* $name] && $name ni {clk_core hclk test_mode}} {
    lappend functional_inputs $port
  }
}
set_false_path -hold -from $functional_inputs

# Repair hold with the margin of the functional repair
# Setup in this mode has 10 ns to spare.
repair_timing -hold -hold_margin 15

# Pad the chain heads
# The scan_in budgets count from one reference flop, so a head in another
# region sees the whole skew between the two. Routing took 55 to 83 ps from
# these paths in run 12, so each head gets delay cells until it has 120 ps
# of hold slack here. The paths have 7 ns of setup slack.
set padded 0
for {set chain 0} {$chain < 16} {incr chain} {
  for {set step 0} {$step < 12} {incr step} {
    set path_end [lindex [find_timing_paths -from [get_ports "scan_in\[$chain\]"] -path_delay min] 0]
    if {$path_end eq "" || [get_property $path_end slack] >= 120.0} {
      break
    }
    set pin [get_property $path_end endpoint]
    set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin \
      -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
      -buffer_name scan_head_${chain}_$step -net_name scan_head_${chain}_$step
    incr padded
  }
  set path_end [lindex [find_timing_paths -from [get_ports "scan_in\[$chain\]"] -path_delay min] 0]
  note "repair_shift: scan_in\[$chain\] hold slack [format %.1f [get_property $path_end slack]] ps"
}
note "repair_shift: $padded delay cells at the chain heads"

# Legalize and report
detailed_placement
check_placement
estimate_parasitics -placement
report_stage_timing repair_shift $reports/repair_shift.rpt

write_db $build/repair_shift.odb
note "shift-mode repair written"
