# clk_core insertion delay by region

proc note {text} {
  puts "clock_report: $text"
}

proc fail {text} {
  puts "clock_report: ERROR $text"
  exit 2
}

# Read the settings
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$corner ni {SS TT FF}} {
  fail "CORNER must be SS, TT or FF, not $corner"
}
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/route/final_metal.odb"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/reports"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [list $database $sdc_file {*}$spef] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Load the database
note "corner $corner, database $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}

# Read the Liberty of this corner alone
source [file join [file dirname [info script]] corner_liberty.tcl]
if {[catch {read_corner_liberty $block $corner} flavours]} {
  fail $flavours
}
note "threshold flavours in use: $flavours"

# Read the constraints with the tree in place
set ::clock_tree_built 1
read_sdc $sdc_file
if {[llength [get_clocks -quiet clk_core]] == 0} {
  fail "$sdc_file defines no clock clk_core"
}

# Annotate parasitics
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, no SPEF given"
}
note "parasitics $parasitics"

# Trace a clock net up to its root
# The walk returns the regional gate passed on the way and the root port. At
# a cell with several inputs (the root multiplexer) the input that leads to
# clk_core is taken. A flop output or an undriven net ends the walk.
set traced {}
proc trace_net {net depth} {
  global traced
  set name [$net getName]
  if {[dict exists $traced $name]} {
    return [dict get $traced $name]
  }
  set result {none none}
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      set result [list none [$port getName]]
    }
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && $depth < 80} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      # A storage gate belongs to the region of the regional gate above it
      set upstream [trace_net [[$inst findITerm CLK] getNet] [expr {$depth + 1}]]
      set root [lindex $upstream 1]
      set gate [lindex $upstream 0]
      if {[regexp {(?:^|[./])u_gate_(\w+)[./]} [$inst getName] -> region]} {
        set gate $region
      } elseif {$gate eq "none"} {
        set gate other:[$inst getName]
      }
      set result [list $gate $root]
    } elseif {![$master isSequential] && ![$master isBlock]} {
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {![$iterm isInputSignal] || $input eq "NULL"} {
          continue
        }
        set found [trace_net $input [expr {$depth + 1}]]
        if {[lindex $found 1] eq "clk_core"} {
          set result $found
          break
        }
        if {[lindex $found 1] ne "none"} {
          set result $found
        }
      }
    }
  }
  dict set traced $name $result
  return $result
}

# Measure from the port
# The constraints give clk_core a BUFx4 driver, whose delay lies outside the
# block, so the arrival at the loads of the port's own net is taken as zero.
set port_net [$block findNet clk_core]
if {$port_net eq "NULL" || [llength [$port_net getITerms]] == 0} {
  fail "the clk_core port drives no cell"
}
set port_arrivals {}
foreach iterm [$port_net getITerms] {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {[llength $pin] > 0} {
    lappend port_arrivals [get_property $pin arrival_max_rise]
  }
}
if {[llength $port_arrivals] == 0} {
  fail "no timed load on the clk_core port"
}
set port_delay [tcl::mathfunc::min {*}$port_arrivals]
note [format "driver model at the port: %.1f ps" $port_delay]

# Collect the clock pins of flops and SRAMs
set sinks [all_registers -clock_pins]
set listed {}
foreach pin $sinks {
  dict set listed [get_full_name $pin] 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![dict exists $listed [$inst getName]/clk]} {
    set pin [get_pins -quiet [$inst getName]/clk]
    if {[llength $pin] == 0} {
      fail "no clock pin clk on [$inst getName]"
    }
    lappend sinks $pin
  }
}

# Sort the clk_core sinks by region
set labels {
  ingress "ingress and decode"
  match "match table"
  sf0 "snoop-filter bank 0"
  sf1 "snoop-filter bank 1"
  sf2 "snoop-filter bank 2"
  sf3 "snoop-filter bank 3"
  park "park buffer"
  egress "egress"
  none "ungated"
}
set arrivals {}
set flop_count {}
set sram_count {}
set unclocked {}
foreach pin $sinks {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    lappend unclocked [$inst getName]
    continue
  }
  lassign [trace_net $net 0] region root
  if {$root ne "clk_core"} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    lappend unclocked [$inst getName]
    continue
  }
  dict lappend arrivals $region [expr {$arrival - $port_delay}]
  if {[$master isBlock]} {
    dict incr sram_count $region
  } else {
    dict incr flop_count $region
  }
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] clk_core sinks have no clock arrival, first [lindex $unclocked 0]"
}
if {[dict size $arrivals] == 0} {
  fail "no sink is clocked from clk_core"
}

# Tabulate the regions
set insertion_limit 350.0
set skew_limit 80.0
set share_limit 85.0
set rows {}
set everything {}
set missing {}
foreach region [concat [dict keys $labels] [lsort [dict keys $arrivals]]] {
  if {[lsearch -exact -index 0 $rows $region] >= 0} {
    continue
  }
  if {![dict exists $arrivals $region]} {
    if {$region ne "none"} {
      lappend missing $region
    }
    continue
  }
  set values [dict get $arrivals $region]
  lappend everything {*}$values
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set flops [expr {[dict exists $flop_count $region] ? [dict get $flop_count $region] : 0}]
  set srams [expr {[dict exists $sram_count $region] ? [dict get $sram_count $region] : 0}]
  set label [expr {[dict exists $labels $region] ? [dict get $labels $region] : $region}]
  lappend rows [list $region $label $flops $srams $low $high [expr {$high - $low}]]
}
set low [tcl::mathfunc::min {*}$everything]
set high [tcl::mathfunc::max {*}$everything]
set overall_skew [expr {$high - $low}]

# Count the gated share
set total_flops 0
set gated_flops 0
dict for {region count} $flop_count {
  incr total_flops $count
  if {[dict exists $labels $region] && $region ne "none"} {
    incr gated_flops $count
  }
}
set share [expr {100.0 * $gated_flops / $total_flops}]

# Print the table
puts ""
puts "clk_core insertion delay at $corner, late arrivals with the constraints' derates"
puts [format "measured from the port, less %.1f ps of the port's driver model" $port_delay]
puts "parasitics: $parasitics"
puts [format "%-22s %6s %5s %9s %9s %8s" region flops srams min_ps max_ps skew_ps]
foreach row $rows {
  lassign $row region label flops srams min max skew
  puts [format "%-22s %6d %5d %9.1f %9.1f %8.1f" $label $flops $srams $min $max $skew]
}
set total_srams [tcl::mathop::+ {*}[dict values $sram_count]]
puts [format "%-22s %6d %5d %9.1f %9.1f %8.1f" overall $total_flops $total_srams $low $high $overall_skew]
puts [format "gated flops: %d of %d (%.1f%%)" $gated_flops $total_flops $share]
puts ""

# Judge the targets
set verdicts {}
lappend verdicts [list insertion [expr {$high <= $insertion_limit}] \
  [format "largest insertion delay %.1f ps, limit %.0f ps" $high $insertion_limit]]
set worst_region ""
set worst_skew 0.0
foreach row $rows {
  if {[lindex $row 6] >= $worst_skew} {
    set worst_skew [lindex $row 6]
    set worst_region [lindex $row 1]
  }
}
lappend verdicts [list skew [expr {$overall_skew <= $skew_limit}] \
  [format "overall skew %.1f ps (largest in a region %.1f ps, %s), limit %.0f ps" \
     $overall_skew $worst_skew $worst_region $skew_limit]]
lappend verdicts [list gated_share [expr {$share >= $share_limit}] \
  [format "gated share %.1f%%, limit %.0f%%" $share $share_limit]]
lappend verdicts [list regions [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "no sink behind u_gate_[join $missing {, u_gate_}]" : "every regional gate clocks sinks"}]]
set failed 0
foreach verdict $verdicts {
  lassign $verdict name passed text
  puts "[expr {$passed ? "PASS" : "FAIL"}] $corner $name: $text"
  if {!$passed} {
    incr failed
  }
}

# Write the CSV and RST tables
file mkdir $reports
set csv [open $reports/clock_report_$corner.csv w]
puts $csv "corner,region,flops,srams,min_ps,max_ps,skew_ps"
foreach row $rows {
  lassign $row region label flops srams min max skew
  puts $csv [format "%s,%s,%d,%d,%.1f,%.1f,%.1f" $corner $label $flops $srams $min $max $skew]
}
puts $csv [format "%s,overall,%d,%d,%.1f,%.1f,%.1f" $corner $total_flops $total_srams $low $high $overall_skew]
close $csv

set rst [open $reports/clock_report_$corner.rst w]
puts $rst "clk_core insertion delay at $corner"
puts $rst [string repeat = [string length "clk_core insertion delay at $corner"]]
puts $rst ""
puts $rst "Generated by scripts/clock_report.tcl from $database. Parasitics are"
puts $rst "$parasitics. Delays are late clock arrivals with the derates of"
puts $rst [format "%s, measured from the port, less %.1f ps of the" $sdc_file $port_delay]
puts $rst "driver model that the constraints put at the port."
puts $rst ""
puts $rst ".. csv-table::"
puts $rst "   :header: Region, Flops, SRAMs, Min (ps), Max (ps), Skew (ps)"
puts $rst ""
foreach row $rows {
  lassign $row region label flops srams min max skew
  puts $rst [format "   %s, %d, %d, %.1f, %.1f, %.1f" $label $flops $srams $min $max $skew]
}
puts $rst [format "   overall, %d, %d, %.1f, %.1f, %.1f" $total_flops $total_srams $low $high $overall_skew]
puts $rst ""
puts $rst [format "Gated flops: %d of %d (%.1f%%)." $gated_flops $total_flops $share]
puts $rst ""
foreach verdict $verdicts {
  lassign $verdict name passed text
  puts $rst "* [expr {$passed ? "PASS" : "FAIL"}] $name: $text"
}
close $rst
note "tables written to $reports/clock_report_$corner.csv and .rst"

if {$failed > 0} {
  note "$failed target(s) missed at $corner"
  exit 1
}
note "every target met at $corner"
exit 0
