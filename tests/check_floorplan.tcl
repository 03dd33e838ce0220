# Floorplan and scan check

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "detail_place.odb"}]
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
set failures 0
set passes 0

proc result {ok text} {
  global failures passes
  if {$ok} {
    incr passes
    puts "PASS $text"
  } else {
    incr failures
    puts "FAIL $text"
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Utilization at the floorplan
# The floorplan database is read into a database of its own.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build/floorplan.odb
set floorplan [[$floorplan_db getChip] getBlock]
set units [expr {double([$floorplan_db getDbuPerMicron])}]
set core [$floorplan getCoreArea]
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / $units / $units}]
}
set utilization [expr {100.0 * $used / ([$core dx] / $units * [$core dy] / $units)}]
result [expr {abs($utilization - 53.0) <= 2.0}] [format "utilization at floorplan %.1f%% (53 +/- 2)" $utilization]
set aspect [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($aspect - 2.0) < 0.02}] [format "core aspect %.3f (2:1)" $aspect]

# Placed database
read_db $build/$placed
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set core [$block getCoreArea]
set die [$block getDieArea]

# Damage the database on request
# FAULT=rotate_macro or FAULT=move_pin must make the check fail.
if {$fault eq "rotate_macro"} {
  foreach inst [$block getInsts] {
    if {[regexp {u_sf_bank0\.} [$inst getName]] && [[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      $inst setOrient R0
      puts "fault: [$inst getName] set to R0"
    }
  }
} elseif {$fault eq "move_pin"} {
  set port [$block findBTerm m2s_req_valid]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set height [$box getDY]
      set width [$box getDX]
      set layer [$box getTechLayer]
      odb::dbBox_destroy $box
      odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] [expr {[$die yMax] / 2}] \
        [$die xMax] [expr {[$die yMax] / 2 + $height}]
    }
  }
  puts "fault: m2s_req_valid moved to the east edge"
} elseif {$fault ne ""} {
  error "unknown FAULT $fault"
}

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 8}] "eight macros placed ([llength $macros])"

set keep_out [ord::microns_to_dbu 0.8]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_first [lindex $m4_tracks 0]
set m4_step [expr {[lindex $m4_tracks 1] - $m4_first}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]

  # Clock pin toward the spine
  set clock [[$inst findITerm clk] getBBox]
  set clock_y [expr {([$clock yMin] + [$clock yMax]) / 2}]
  if {[regexp {u_park_buffer} $name]} {
    set ok [expr {$clock_y > $middle_y}]
    set want "top"
  } else {
    set ok [expr {$clock_y < $middle_y}]
    set want "bottom"
  }
  result $ok "$name clock pin at its $want ([$inst getOrient])"

  # Clock pin on an M4 track
  set offset [expr {($clock_y - $m4_first) % $m4_step}]
  result [expr {$offset == 0}] "$name clock pin on an M4 track"

  # Signal pins face a channel of at least 14 um
  set clock_x [expr {([$clock xMin] + [$clock xMax]) / 2}]
  set facing [expr {$clock_x < $middle_x ? "west" : "east"}]
  set gap [expr {$facing eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$facing eq "west" && [$other_box xMax] <= [$box xMin]} {
      set gap [expr {min($gap, [$box xMin] - [$other_box xMax])}]
    } elseif {$facing eq "east" && [$other_box xMin] >= [$box xMax]} {
      set gap [expr {min($gap, [$other_box xMin] - [$box xMax])}]
    }
  }
  result [expr {[um $gap] >= 14.0}] [format "%s pins face %s onto %.1f um" $name $facing [um $gap]]
}

# Keep-outs around the macros
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $keep_out && [$box xMin] < [$macro_box xMax] + $keep_out
        && [$box yMax] > [$macro_box yMin] - $keep_out && [$box yMin] < [$macro_box yMax] + $keep_out} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] inside the keep-out of [$macro getName]"
      }
    }
  }
}
result [expr {$intruders == 0}] "no cell within 0.8 um of a macro ($intruders)"

# Rows beside macros
set narrow 0
foreach row [$block getRows] {
  if {[um [[$row getBBox] dx]] < 14.0} {
    incr narrow
  }
}
result [expr {$narrow == 0}] "no row narrower than 14 um ($narrow)"

# Port sides
proc port_edge {port} {
  global die
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge west
  set best [dict get $distances west]
  dict for {side distance} $distances {
    if {$distance < $best} {
      set edge $side
      set best $distance
    }
  }
  return [list $edge $x]
}

set wrong 0
set unplaced 0
set corner_limit [expr {[$die xMin] + [$die dx] / 4}]
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$port getBPins]] == 0} {
    incr unplaced
    continue
  }
  lassign [port_edge $port] edge x
  if {[regexp {^(m2s_|s2m_)} $name]} {
    set ok [expr {$edge eq "west"}]
  } elseif {[regexp {^mem} $name]} {
    set ok [expr {$edge eq "east"}]
  } elseif {[regexp {^(h|clk_core|rst_core_n|scan_clk|test_mode|scan_en)} $name]} {
    set ok [expr {$edge eq "south" && $x < $corner_limit}]
  } elseif {[regexp {^scan_(in|out)} $name]} {
    set ok [expr {$edge eq "south"}]
  } else {
    set ok 0
  }
  if {!$ok} {
    incr wrong
    if {$wrong <= 5} {
      puts "  $name on the $edge edge"
    }
  }
}
result [expr {$unplaced == 0}] "every port placed ($unplaced unplaced)"
result [expr {$wrong == 0}] "every port group on its edge ($wrong misplaced)"

# Routing layers
set high 0
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        incr high
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
        incr high
      }
    }
  }
}
result [expr {$high == 0}] "no pin or supply wire above M7 ($high)"
set settings 0
foreach script [glob -nocomplain flow/*.tcl flow/*.mk] {
  set handle [open $script]
  set text [read $handle]
  close $handle
  if {[regexp {(-signal|MAX_ROUTING_LAYER)[^\n]*M[89]} $text]} {
    incr settings
    puts "  $script routes signals above M7"
  }
}
result [expr {$settings == 0}] "flow routes signals on M1 to M7 only"

# Scan chains
# Each chain is followed from scan_in through the SI pins to scan_out.
proc next_stage {net {depth 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {($pin eq "SI" && [string match SDFH* $master])
        || ($pin eq "D" && [string match DLL* $master])
        || ($pin eq "A" && [string match scan_out_gate_* [$inst getName]])} {
      lappend loads $iterm
    } elseif {[regexp {^(BUF|HB)} $master] && $depth < 8} {
      # Follow repair buffers on the way
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[next_stage $output [expr {$depth + 1}]]
      }
    }
  }
  return $loads
}

proc driven_port {net {depth 0}} {
  if {$net eq "NULL" || $depth > 8} {
    return ""
  }
  foreach port [$net getBTerms] {
    return [$port getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [driven_port [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return ""
}

set lengths {}
set on_chain 0
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    result 0 "chain $chain has a scan_in port"
    continue
  }
  set net [$port getNet]
  set length 0
  set ended 0
  for {set step 0} {$step < 100000} {incr step} {
    set loads [next_stage $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr length
      set net [[$inst findITerm QN] getNet]
    } elseif {[string match DLL* $master]} {
      set net [[$inst findITerm Q] getNet]
    } else {
      set ended [expr {[driven_port [[$inst findITerm Y] getNet]] eq "scan_out\[$chain\]"}]
      break
    }
    if {$net eq "NULL"} {
      break
    }
  }
  result $ended "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] ($length flops)"
  lappend lengths $length
  incr on_chain $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
result [expr {$on_chain == $scan_flops}] "every scan flop on a chain ($on_chain of $scan_flops)"
if {[llength $lengths] == 16} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  result [expr {$spread <= 1}] "chain lengths differ by $spread"
}

puts "$passes passed, $failures failed"
exit [expr {$failures > 0 ? 1 : 0}]
