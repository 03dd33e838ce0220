# Trial clock tree and hold repair

source [file join [file dirname [info script]] load.tcl]
load_design $build/detail_place.odb {slow fast}
set reports $build/reports

# Clock wires on M5
# The platform's clock wire estimate is 51 ohm/um, while M5 has 19.
set_wire_rc -clock -layer M5

# Build the tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# Read the constraints again with the tree in place
# With clock_tree_built set, they propagate the clocks and count the port
# budgets from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Find the region of each clk_core sink
# The walk goes up from the clock pin through tree buffers to the first
# regional gate, or to the root multiplexer for an ungated sink.
set block [ord::get_db_block]
proc region_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return other
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[regexp {u_gate_(\w+)} $name -> gate]} {
      return $gate
    }
    if {[regexp {u_clock_mux_core} $name]} {
      return ungated
    }
    if {[regexp {u_clock_mux_hclk} $name]} {
      return hclk
    }
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      return other
    }
    set net [$next getNet]
  }
  return other
}

# Collect the clock arrival at every sink
report_worst_slack -max
set arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pin_name [expr {[$master isBlock] ? "clk" : "CLK"}]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set region [region_of [$iterm getNet]]
  if {$region in {hclk other}} {
    continue
  }
  if {[$master isBlock]} {
    set region "$region (SRAM)"
  }
  set pin [get_pins "[$inst getName]/$pin_name"]
  dict lappend arrivals $region [get_property $pin arrival_max_rise]
}

# Report insertion delay and skew for each region
set handle [open $reports/cts_trial_regions.rpt w]
puts $handle [format "%-24s %6s %10s %10s %10s" region sinks min_ps max_ps skew_ps]
set all {}
set gated 0
set flops 0
foreach region [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $region]
  lappend all {*}$values
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $handle [format "%-24s %6d %10.1f %10.1f %10.1f" $region [llength $values] $low $high [expr {$high - $low}]]
  if {![string match "*SRAM*" $region]} {
    incr flops [llength $values]
    if {$region ne "ungated"} {
      incr gated [llength $values]
    }
  }
}
set low [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]
puts $handle [format "%-24s %6d %10.1f %10.1f %10.1f" all [llength $all] $low $high [expr {$high - $low}]]
puts $handle [format "gated flops: %d of %d (%.1f%%)" $gated $flops [expr {100.0 * $gated / $flops}]]

# Split the insertion delay at the root multiplexer and each gate
puts $handle ""
puts $handle [format "%-24s %10s %10s %10s" segment_end clock_in_ps clock_out_ps below_ps]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_clock_mux_core\.} $name]} {
    set output [get_property [get_pins $name/Y] arrival_max_rise]
    puts $handle [format "%-24s %10s %10.1f" u_clock_mux_core - $output]
  } elseif {[regexp {^u_gate_(\w+)\.} $name -> region] && [string match ICG* [[$inst getMaster] getName]]} {
    set input [get_property [get_pins $name/CLK] arrival_max_rise]
    set output [get_property [get_pins $name/GCLK] arrival_max_rise]
    set high [tcl::mathfunc::max {*}[dict get $arrivals $region]]
    puts $handle [format "%-24s %10.1f %10.1f %10.1f" $name $input $output [expr {$high - $output}]]
  }
}
close $handle
note "cts_trial: insertion delay at the slow corner\n[exec cat $reports/cts_trial_regions.rpt]"

# Report setup and hold before repair
sta::redirect_file_begin $reports/cts_trial_timing.rpt
puts "before hold repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
sta::redirect_file_end

# Repair hold at the fast corner
set before [dict get [count_cells] cells]
repair_timing -hold -hold_margin 0
detailed_placement
estimate_parasitics -placement
set after [dict get [count_cells] cells]

sta::redirect_file_begin $reports/cts_trial_hold.rpt
puts "placed cells before hold repair: $before"
puts "placed cells after hold repair: $after"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 3 -digits 1
sta::redirect_file_end
note "cts_trial: [exec head -6 $reports/cts_trial_hold.rpt]"

write_db $build/cts_trial.odb
note "trial clock tree written"
