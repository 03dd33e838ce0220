# Regional reset stages: where each sits and how far its reset reaches
#
# For each regional reset stage (u_reset_*.stage) this prints its location,
# the number of register inputs that its output reaches, the latest arrival
# at them at the slow corner and the worst setup slack of those paths. It
# reads DB, and SPEF when set (placement parasitics otherwise), with the
# functional constraints; clocks are propagated when the database has its
# tree (CLOCKS=propagated). Run with openroad from the repository's root.

set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(FLOW_BUILD) [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "/tmp"}]
source $root/flow/load.tcl

proc fail {text} {
  puts "reset_tree: ERROR $text"
  exit 2
}

if {![info exists ::env(DB)] || ![file readable $::env(DB)]} {
  fail "cannot read the database named by DB"
}
set ::clock_tree_built [expr {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "propagated"}]
read_libraries slow
read_db $::env(DB)
read_sdc $root/constraints/func.sdc
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stages {}
foreach inst [$block getInsts] {
  if {[regexp {^u_reset_[a-z0-9]+\.stage} [$inst getName]]} {
    lappend stages $inst
  }
}
if {[llength $stages] == 0} {
  fail "no regional reset stage found"
}
puts [format "%-34s %8s %8s %7s %10s %9s" stage x_um y_um loads arrival_ps slack_ps]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stages] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set clock_pin [lindex [get_pins -of_objects [get_cells $name] -filter "direction == input && is_clock"] 0]
  if {$clock_pin eq ""} {
    set clock_pin [get_pins "$name/CLK"]
  }
  set path_ends [find_timing_paths -from $clock_pin -path_delay max -group_path_count 20000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set latest 0.0
  set worst 1e9
  foreach path_end $path_ends {
    set last [lindex [get_property $path_end points] end]
    set arrival [get_property $last arrival]
    if {$arrival > $latest} {
      set latest $arrival
    }
    set slack [get_property $path_end slack]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  puts [format "%-34s %8.1f %8.1f %7d %10.1f %9.1f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [llength $path_ends] $latest $worst]
}
exit 0
