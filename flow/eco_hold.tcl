# Hold pass on the cell ECO's routed database
#
# The cell ECO (flow/eco_route.tcl) places its hold cells from timing read
# before its new clock nets have wires. In run 21 the routed result missed
# hold at FF by up to 15.4 ps on 31 endpoints, most of them scan and data
# inputs of the park buffer's write-data registers and of the match table,
# where sign-off had found two misses before the ECO. This pass lists hold
# again from the routed and extracted ECO database, one corner a session
# (flow/eco_list.tcl), and adds hold cells only: no clock, slew or sizing
# edit. Each endpoint gets what the lists need for 8 ps at every corner, as
# far as its setup slack allows, and only the nets of the new cells are
# routed again.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] route_reports.tcl]
set_thread_count $::env(ROUTE_THREADS)
set reports $build/reports

set ::clock_tree_built 1
load_design $build/eco_route.odb {slow fast}
set block [ord::get_db_block]
read_spef -corner slow $build/eco_route.spef
read_spef -corner fast $build/eco_route.spef
read_constraints_again $::env(SDC_FILE)
report_stage_timing eco_hold_before $reports/eco_hold_before.rpt

# Read the hold lines of the six one-corner lists, each of which must be whole
if {![info exists ::env(ECO_LIST)] || ![file readable $::env(ECO_LIST)]} {
  error "eco_hold: ECO_LIST does not name a readable list"
}
set list_hold {}
set ends 0
set handle [open $::env(ECO_LIST)]
foreach line [split [read $handle] \n] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line \t] kind mode corner pin value
  switch -- $kind {
    hold {
      set key [list $pin $corner]
      if {![dict exists $list_hold $key] || $value < [dict get $list_hold $key]} {
        dict set list_hold $key $value
      }
    }
    clock_slew - slew - capacitance {}
    end {
      incr ends
    }
    default {
      error "eco_hold: cannot read the list line '$line'"
    }
  }
}
close $handle
if {$ends != 6} {
  error "eco_hold: the list holds $ends of the six modes and corners"
}

# Cells each endpoint needs
# A HB1xp67 adds about 35 ps at SS, 15 at TT and 12 at FF (flow/eco_route.tcl).
set hold_step {SS 35.0 TT 15.0 FF 12.0}
set need {}
dict for {key slack} $list_hold {
  lassign $key pin corner
  set count [expr {int(ceil((8.0 - $slack) / [dict get $hold_step $corner]))}]
  if {$count > 0 && (![dict exists $need $pin] || $count > [dict get $need $pin])} {
    dict set need $pin $count
  }
}
note "eco_hold: [dict size $list_hold] hold endpoints and corners under 30 ps, [dict size $need] endpoints need cells"

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set touched {}
set added {}
proc touch_inst {inst} {
  global touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

set index 0
set short 0
dict for {name count} $need {
  set pin [sta::find_pin $name]
  if {$pin eq "" || [$pin is_top_level_port]} {
    continue
  }
  set ends [find_timing_paths -to $pin -path_delay max]
  set setup [expr {[llength $ends] == 0 ? 1000.0 : [get_property [lindex $ends 0] slack]}]
  set allowed [expr {int(($setup - 10.0) / 35.0)}]
  if {$allowed < $count} {
    incr short
    set count [expr {max($allowed, 0)}]
  }
  set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
  for {set step 0} {$step < $count} {incr step} {
    incr index
    set buffer [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin \
      -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
      -buffer_name eco_hold2_$index -net_name eco_hold2_$index]
    set inst [sta::sta_to_db_inst $buffer]
    lappend added $inst
    touch_inst $inst
  }
}
note "eco_hold: $index hold cells at [dict size $need] endpoints, $short of them short of setup slack for all they need"

# Legalize the new cells alone
set moving {}
foreach inst $added {
  dict set moving [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
foreach inst $added {
  touch_inst $inst
}

# Open the nets of pins that the router named unreachable (flow/eco_route.sh)
if {[info exists ::env(ECO_UNREACHABLE)] && [file exists $::env(ECO_UNREACHABLE)]} {
  set handle [open $::env(ECO_UNREACHABLE)]
  foreach line [split [read $handle] \n] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq ""} {
      continue
    }
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_hold: no instance for the unreachable pin $name"
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    dict set touched [$net getName] $net
  }
  close $handle
}

# Route the touched nets again, fill and write
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "eco_hold: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco_hold.rpt
detailed_route -output_drc $reports/eco_hold_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement
write_db $build/eco_hold.odb
write_def $build/eco_hold.def
note "eco_hold: $markers violations left by the router"
if {$markers > 0 || ![design_is_routed]} {
  error "the hold pass's routing is not clean, see $reports/eco_hold_drc.rpt"
}
note "hold pass database written"
