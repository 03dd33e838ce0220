# Clock arrival by region, and the path to each region's latest sink
# A report for trials of the tree: it reads DB (a database after the tree),
# times it at the slow corner with placement parasitics, and prints for each
# regional gate the spread of its sinks' late arrivals and the cells on the
# path from the clk_core port to its latest sink, with the arrival at each
# cell's input and output. It judges nothing.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_regions.tcl]
set ::clock_tree_built 1
load_design $::env(DB) slow
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc percentile {sorted fraction} {
  lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}

foreach {region gate} [regional_gates] {
  set latest NULL
  set latest_time 0.0
  set times {}
  foreach iterm [sinks_below [[output_iterm $gate] getNet]] {
    set time [arrival $iterm max]
    lappend times $time
    if {$time > $latest_time} {
      set latest_time $time
      set latest $iterm
    }
  }
  set sorted [lsort -real $times]
  puts [format "%-8s sinks %5d  min %.1f  p10 %.1f  p50 %.1f  p90 %.1f  p99 %.1f  max %.1f ps" \
    $region [llength $sorted] [lindex $sorted 0] [percentile $sorted 0.1] [percentile $sorted 0.5] \
    [percentile $sorted 0.9] [percentile $sorted 0.99] [lindex $sorted end]]
  set lines {}
  set iterm $latest
  while {1} {
    set driver NULL
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL" || [catch {clock_input [$driver getInst]} input]} {
      break
    }
    set inst [$driver getInst]
    lappend lines [format "  %-40s %-22s in %6.1f  out %6.1f  fanout %d" [$inst getName] \
      [[$inst getMaster] getName] [arrival $input max] [arrival $driver max] \
      [expr {[llength [[$driver getNet] getITerms]] - 1}]]
    set iterm $input
  }
  puts "  latest [format %.1f $latest_time] ps at [[$latest getInst] getName]/[[$latest getMTerm] getName]"
  foreach line [lreverse $lines] {
    puts $line
  }
}

# With CELLS_OUT set, list the macros and the clock cells with their boxes in
# microns, for flow/clock_image.py
if {[info exists ::env(CELLS_OUT)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $::env(CELLS_OUT) w]
  set core [$block getDieArea]
  puts $out "die 0 [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}] 0 0"
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      set kind macro
    } elseif {[regexp {^clk_core_(trunk_[0-9]+|spine)$} $name]} {
      set kind trunk
    } elseif {[string match u_gate_* $name]} {
      set kind gate
    } elseif {[regexp {^clk_core_(branch|delay)_} $name]} {
      set kind balance
    } elseif {[regexp {^(clkbuf_|clk_core_far_|clk_core_tap)} $name]} {
      set kind tree
    } elseif {[string match ICG* $master]} {
      set kind storage
    } else {
      continue
    }
    set box [$inst getBBox]
    puts $out [format "%s %.2f %.2f %.2f %.2f %s" $kind [expr {double([$box xMin]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
      [expr {double([$box yMax]) / $dbu}] $name]
  }
  close $out
}
