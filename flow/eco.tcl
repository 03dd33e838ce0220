# Threshold-voltage ECO on the routed database

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_regions.tcl]
source [file join [file dirname [info script]] route_reports.tcl]
set_thread_count $::env(ROUTE_THREADS)
set reports $build/reports

set ::clock_tree_built 1
load_design $build/routed.odb {slow fast}
set block [ord::get_db_block]

# Read the routed parasitics
# Sign-off's own SPEF is used when a sign-off run has left one, since the
# swaps then follow the slack that sign-off reports.
set signoff_spef [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$signoff_spef ne "" && [file exists $signoff_spef/SS.spef] && [file exists $signoff_spef/FF.spef]} {
  set slow_spef $signoff_spef/SS.spef
  set fast_spef $signoff_spef/FF.spef
} else {
  set slow_spef $build/routed.spef
  set fast_spef $build/routed.spef
}
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef
read_constraints_again $::env(SDC_FILE)
note "eco: parasitics from $slow_spef and $fast_spef"
report_stage_timing eco_before $reports/eco_before.rpt

# Count SLVT cells
proc slvt_count {} {
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $name] && ![string match TAPCELL* $name] && ![string match FILLER* $name]} {
      incr cells
      if {[string match *_SL $name]} {
        incr slvt
      }
    }
  }
  list $slvt $cells
}

# Find clock tree cells
proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set clock_cells 0
foreach inst [$block getInsts] {
  incr clock_cells [clock_driver $inst]
}
note "eco: $clock_cells cells drive clock nets and keep their flavour"

# Swap the drivers of slow nets to SLVT
# Sign-off found data pins over the Liberty's 320 ps slew limit on run 12
# (the storage-gate clones' test enables and long nets into the release
# registers). A faster flavour steepens the driver's edge without new wires.
# The test enables are constant in each mode, so test_mode and scan_en are
# freed while the nets are listed, and a limit 30 ps under the Liberty's
# leaves room for sign-off's own extraction.
proc slew_violators {file} {
  sta::redirect_file_begin $file
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set pins {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $handle
  return $pins
}
unset_case_analysis [get_ports {test_mode scan_en}]
set_max_transition 290 [current_design]
set slow_pins [slew_violators $reports/eco_slew_before.rpt]
set drivers {}
foreach pin_name $slow_pins {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL"} {
    set pin [get_ports -quiet $pin_name]
  }
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach net_pin [get_pins -quiet -of_objects $net] {
      if {![$net_pin is_top_level_port] && [get_property $net_pin direction] eq "output"} {
        dict set drivers [[sta::sta_to_db_inst [$net_pin instance]] getName] [get_full_name $net_pin]
      }
    }
  }
}
set slew_swapped 0
set slew_kept 0
dict for {name pin_name} $drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem] || [string match ICG* $master] || [clock_driver $inst]} {
    incr slew_kept
    continue
  }
  if {[get_property [sta::find_pin $pin_name] slack_min] < 20.0} {
    incr slew_kept
    continue
  }
  if {[[ord::get_db] findMaster ${stem}SL] ne "NULL"} {
    replace_cell $name ${stem}SL
    incr slew_swapped
  }
}
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef
set slow_after [slew_violators $reports/eco_slew_after.rpt]
note "eco: [llength $slow_pins] pins over 290 ps on [dict size $drivers] nets; $slew_swapped drivers swapped to SLVT, $slew_kept kept; [llength $slow_after] pins over 290 ps after"
set_max_transition 320 [current_design]
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Swap cells on failing setup paths to SLVT
# The three flavours of a cell share one layout, so a swap needs no new
# routing, only a new GDS. Clock gates and clock buffers keep their flavour.
# A cell whose output has less than 20 ps of hold slack is left alone, and
# the SLVT share stays under the specification's 35%. Each round after the
# second gained under 5 ps on run 12, so there are three.
lassign [slvt_count] slvt cells
set limit [expr {int(0.34 * $cells)}]
set swapped 0
for {set round 1} {$round <= 3} {incr round} {

  # List the candidates first, because a swap invalidates the path ends
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        dict set candidates [[sta::sta_to_db_inst [$pin instance]] getName] [get_full_name $pin]
      }
    }
  }

  set count 0
  dict for {name pin_name} $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isFixed]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
      continue
    }
    if {[string match ICG* $master] || [clock_driver $inst]} {
      continue
    }
    if {[get_property [sta::find_pin $pin_name] slack_min] < 20.0} {
      continue
    }
    if {$slvt >= $limit} {
      break
    }
    if {[[ord::get_db] findMaster ${stem}SL] ne "NULL"} {
      replace_cell $name ${stem}SL
      incr count
      incr slvt
    }
  }
  incr swapped $count

  # Read the parasitics again, because a swap drops those of its nets
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
  note "eco: round $round, $count cells swapped, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
  if {$count == 0} {
    break
  }
}
note "eco: $swapped cells swapped to SLVT, SLVT share [format %.1f [expr {100.0 * $slvt / $cells}]]%"

# Swap cells on failing hold paths to RVT
# Most of these paths run from one flop's output straight into the next
# flop's scan input, where routing moved the two clock arrivals apart. The
# launching flop and any buffer on the path are slowed where their outputs
# keep 60 ps of setup slack. A second round slowed two more cells on run 12,
# so the loop runs once.
set slowed 0
for {set round 1} {$round <= 1} {incr round} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        dict set candidates [[sta::sta_to_db_inst [$pin instance]] getName] [get_full_name $pin]
      }
    }
  }

  set count 0
  dict for {name pin_name} $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isFixed]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
      continue
    }
    if {[string match ICG* $master] || [clock_driver $inst]} {
      continue
    }
    if {[get_property [sta::find_pin $pin_name] slack_max] < 60.0} {
      continue
    }
    set target [expr {$flavour eq "SL" ? "L" : "R"}]
    if {[[ord::get_db] findMaster ${stem}$target] ne "NULL"} {
      replace_cell $name ${stem}$target
      incr count
      if {$flavour eq "SL"} {
        incr slvt -1
      }
    }
  }
  incr slowed $count
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
  note "eco: hold round $round, $count cells slowed, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
  if {$count == 0} {
    break
  }
}
note "eco: $slowed cells slowed on hold paths"

# Write the final database
write_db $build/final.odb
write_def $build/final.def

# Extract and report both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
report_stage_timing final $reports/final.rpt
report_clock_regions $reports/final_regions.rpt
note "final: insertion delay\n[exec cat $reports/final_regions.rpt]"
note "final database written"
