# Endpoints and pins for the cell ECO, at one corner in one mode
#
# The cell ECO times both corners in one session, and there the port budgets
# count from one register chosen for both corners, so its hold on input ports
# read up to 14 ps better than sign-off's at FF in run 14. This session loads
# one corner's Liberty and the routed parasitics alone, as sign-off does, and
# lists what the ECO must mend, one line each, with the mode and corner after
# the kind:
#   hold         endpoint, slack (ps)          hold slack under 30 ps
#   clock_slew   clock pin, slew (ps), driver  clock pins over 56 ps
#   slew         pin, slew (ps), limit         data pins over their limit,
#                                              with the test enables freed
#   capacitance  pin, load (fF), limit         drivers over their limit
#   end                                        the list is whole
# On run 13's final database the func lists gave sign-off's worst hold and
# failing endpoint counts at SS, TT and FF (-9.9, -19.1 and -27.6 ps; 6, 29
# and 405 endpoints) and its slow pins (33, 33 and 57). They miss two things
# that sign-off reported there: one pin 0.07 fF over its capacitance limit at
# FF, which this timer's check does not flag, and shift-mode hold on the
# input registers' D pins, which sign-off times in shift and this timer does
# not with scan_en at 1. The func lists hold those D pins, on the same paths.

source [file join [file dirname [info script]] .. scripts corner_liberty.tcl]

proc fail {text} {
  puts "eco_list: ERROR $text"
  exit 2
}

foreach name {DB SPEF SDC CORNER MODE OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {DB SPEF SDC} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)

read_db $::env(DB)
set block [ord::get_db_block]
if {[catch {read_corner_liberty $block $corner} message]} {
  fail $message
}
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC)

set out [open $::env(OUT) w]
proc emit {args} {
  puts $::out [join $args \t]
}

# Hold endpoints
set count 0
foreach path_end [find_timing_paths -path_delay min -slack_max 30 -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  emit hold $mode $corner [get_full_name $pin] [format %.2f [get_property $path_end slack]]
  incr count
}
puts "eco_list: $mode $corner, $count hold endpoints under 30 ps"

# Clock pins with a slow edge
set count 0
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > 56.0} {
    set driver ""
    foreach net_pin [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $net_pin direction] eq "output"} {
        set driver [[sta::sta_to_db_inst [$net_pin instance]] getName]
      }
    }
    emit clock_slew $mode $corner [get_full_name $pin] [format %.2f $slew] $driver
    incr count
  }
}
puts "eco_list: $mode $corner, $count clock pins over 56 ps"

# Data pins over their slew and capacitance limits
# The test enables are constant in each mode, so they are freed here, or the
# timer sees no slew on those nets; sign-off times them.
unset_case_analysis [get_ports {test_mode scan_en}]
set report [file rootname $::env(OUT)].checks
sta::redirect_file_begin $report
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
set handle [open $report]
set section ""
set count 0
foreach line [split [read $handle] \n] {
  if {[regexp {^max (slew|capacitance)} $line -> section]} {
    continue
  }
  if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin limit value]} {
    if {$section eq ""} {
      fail "a violation before any section in $report: $line"
    }
    emit $section $mode $corner $pin $value $limit
    incr count
  } elseif {[string match *VIOLATED* $line]} {
    fail "cannot read the line '$line' of $report"
  }
}
close $handle
puts "eco_list: $mode $corner, $count slew and capacitance violations"
emit end $mode $corner
close $out
exit 0
