# Cell ECO on the routed database

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_regions.tcl]
source [file join [file dirname [info script]] route_reports.tcl]
set_thread_count $::env(ROUTE_THREADS)
set reports $build/reports

set ::clock_tree_built 1
load_design $build/final.odb {slow fast}
set block [ord::get_db_block]

# Parasitics of the routed wires
# Sign-off's own SPEF is used when a sign-off run has left one, since the
# edits then follow the slack that sign-off reports. Otherwise the final
# stage's SPEF is read. Extraction is never run in this session before the
# routing, because it drops the router's patches and the router then finds
# broken nets (DRT-0206).
set signoff_spef [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$signoff_spef ne "" && [file exists $signoff_spef/SS.spef] && [file exists $signoff_spef/FF.spef]} {
  set slow_spef $signoff_spef/SS.spef
  set fast_spef $signoff_spef/FF.spef
} else {
  set slow_spef $build/final.spef
  set fast_spef $build/final.spef
}
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef
note "eco: parasitics from $slow_spef and $fast_spef"
report_stage_timing eco_before $reports/eco_before.rpt

# Open the routes for change
# repair_timing is not used here. On a routed database it stopped with
# RSZ-0074 once the global router was loaded, and crashed in
# GlobalRouter::addDirtyNet without it, so the edits are made by hand.
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set touched {}
set added {}

# Repair slew and capacitance
# Routed wires left the clones' test enables and some long data nets up to
# 66 ps over the 320 ps slew limit at SS in run 12. Every cell that
# repair_design adds or resizes is legalized and routed again below.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The test enables are constant in each mode, so test_mode and scan_en are
# freed while repair_design runs, or it sees no slew on those nets. The
# limit is 30 ps under the Liberty's 320 ps, which leaves room for
# sign-off's own extraction (run 13: 355 ps at global route, 394 routed).
# The flow's list of cells kept out of synthesis and repair holds here too.
# Without it, run 14's repair_design used hold cells (HB1xp67) as repeaters,
# about 100 ps each at SS, and routed setup fell from -66.1 to -119.7 ps.
set dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]
set_dont_use $dont_use
unset_case_analysis [get_ports {test_mode scan_en}]
set_max_transition 290 [current_design]
repair_design -slew_margin 10 -cap_margin 10
set_max_transition 320 [current_design]
unset_dont_use $dont_use
set_case_analysis 0 [get_ports {test_mode scan_en}]
set repaired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend added $inst
    incr repaired
  }
}
unset masters
note "eco: $repaired cells added or resized by repair_design"

# Add delay cells in front of failing hold endpoints
# A HB1xp67 adds about 12 ps at the fast corner and 35 ps at the slow one.
# Each endpoint is taken to 15 ps of hold slack in this session's own
# extraction, which read hold about 7 ps better than sign-off's in run 13
# (-21.0 against -27.6 ps at FF). An endpoint gets no more cells than its
# setup slack allows.
set index 0
proc add_hold_cells {mode} {
  global added index
  set before [llength $added]

  # List the endpoints first, because each insertion invalidates the path
  # ends that find_timing_paths returned (run 12 crashed on them)
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 2000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {![$pin is_top_level_port]} {
      set iterm [sta::sta_to_db_pin $pin]
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend endpoints [list $name [get_property $path_end slack]]
    }
  }

  foreach endpoint $endpoints {
    lassign $endpoint name hold
    set pin [sta::find_pin $name]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
    set count [expr {min(int(ceil((15.0 - $hold) / 12.0)), int(($setup - 10.0) / 35.0))}]
    set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
    for {set step 0} {$step < $count} {incr step} {
      incr index
      set buffer [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin \
        -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
        -buffer_name eco_hold_$index -net_name eco_hold_$index]
      lappend added [sta::sta_to_db_inst $buffer]
    }
  }
  note "eco: [expr {[llength $added] - $before}] hold cells added in $mode mode"
}
add_hold_cells func

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Count the added and resized cells by master
foreach inst $added {
  set master [[$inst getMaster] getName]
  if {[info exists kinds($master)]} {
    incr kinds($master)
  } else {
    set kinds($master) 1
  }
}
foreach master [lsort [array names kinds]] {
  note "eco: $kinds($master) x $master"
}

# A dry run (ECO_DRY_RUN=1) reports the edits' timing and stops before
# routing. The old nets keep their extracted parasitics and the new nets have
# none, so its figures are only a guide.
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
  report_stage_timing eco_dry $reports/eco_dry.rpt
  note "eco: dry run, nothing routed or written"
  exit 0
}

# Route the touched nets again
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# Open the nets of unreachable pins
# The router can stop with DRT-1231 on a pin of a net that the edits did not
# touch (a test enable in run 12). eco_route.sh lists those pins after each
# failed attempt, and their nets are routed again from their guides.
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
      error "eco: no instance for the unreachable pin $name"
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    dict set touched [$net getName] $net
  }
  close $handle
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]

# Fill again and write
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement
write_db $build/eco_route.odb
write_def $build/eco_route.def

# Check and report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_route.spef
read_spef -corner slow $build/eco_route.spef
read_spef -corner fast $build/eco_route.spef
report_stage_timing eco_route $reports/eco_route.rpt
report_clock_regions $reports/eco_route_regions.rpt
note "eco: $markers violations left by the router"
if {$markers > 0 || ![design_is_routed]} {
  error "the ECO routing is not clean, see $reports/eco_drc.rpt"
}
note "ECO database written"
