# Clock regions and insertion delay

# Find the one cell that a clock port drives
proc port_cell {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    error "$port drives [llength $iterms] pins, expected its root multiplexer alone"
  }
  return [[lindex $iterms 0] getInst]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Clock input of a gate or a buffer
proc clock_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock input"
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# List the regional gates as a dict of region and instance
proc regional_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_gate $inst] && [regexp {^u_gate_([a-z0-9]+)} [$inst getName] -> region]} {
      dict set gates $region $inst
    }
  }
  if {[dict size $gates] != 8} {
    error "found [dict size $gates] regional gates, expected 8"
  }
  return $gates
}

# Collect the clock pins below a net, through buffers, inverters and any
# clock gate below the regional ones
proc sinks_below {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_repeater $inst] || ([is_gate $inst] && ![string match u_gate_* [$inst getName]])} {
        set next [[output_iterm $inst] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[$master isBlock] || ([$master isSequential] && ![is_gate $inst])} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Rising arrival at a pin, late (max) or early (min)
proc arrival {iterm side} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_${side}_rise]
}

# Report insertion delay by region
# With both corners loaded, late arrivals come from the slow corner and early
# ones from the fast corner. Derates come from the constraints.
proc report_clock_regions {file} {
  set block [ord::get_db_block]
  set mux [port_cell clk_core]
  set mux_out [output_iterm $mux]
  set mux_in [lindex [[[$block findBTerm clk_core] getNet] getITerms] 0]
  set mux_delay [expr {[arrival $mux_out max] - [arrival $mux_in max]}]

  # Branch roots
  # The ungated flops hang from their own spine tap, which stands in for a gate.
  set roots [regional_gates]
  foreach iterm [[$block findNet clk_core_free] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set roots ungated [$iterm getInst]
    }
  }

  set handle [open $file w]
  puts $handle [format "%-9s %6s %7s %8s %7s %8s %8s %8s %8s" \
    region sinks mux_ps trunk_ps gate_ps below_ps late_max skew_ps early_min]
  set late {}
  set early {}
  set flops 0
  set gated 0
  dict for {region inst} $roots {
    set clock_in [arrival [clock_input $inst] max]
    set clock_out [arrival [output_iterm $inst] max]
    set maxima {}
    foreach iterm [sinks_below [[output_iterm $inst] getNet]] {
      lappend maxima [arrival $iterm max]
      lappend early [arrival $iterm min]
      if {![[[$iterm getInst] getMaster] isBlock]} {
        incr flops
        if {$region ne "ungated"} {
          incr gated
        }
      }
    }
    lappend late {*}$maxima
    set high [tcl::mathfunc::max {*}$maxima]
    set low [tcl::mathfunc::min {*}$maxima]
    puts $handle [format "%-9s %6d %7.1f %8.1f %7.1f %8.1f %8.1f %8.1f %8.1f" \
      $region [llength $maxima] $mux_delay [expr {$clock_in - [arrival $mux_out max]}] \
      [expr {$clock_out - $clock_in}] [expr {$high - $clock_out}] $high [expr {$high - $low}] \
      [tcl::mathfunc::min {*}$early]]
  }
  set high [tcl::mathfunc::max {*}$late]
  set low [tcl::mathfunc::min {*}$late]
  puts $handle ""
  puts $handle [format "clk_core: %d sinks, latest %.1f ps, earliest %.1f ps, skew %.1f ps" \
    [llength $late] $high $low [expr {$high - $low}]]
  puts $handle [format "earliest arrival on the early side: %.1f ps" [tcl::mathfunc::min {*}$early]]
  puts $handle [format "clk_core flops behind a regional gate: %d of %d (%.1f%%)" \
    $gated $flops [expr {100.0 * $gated / $flops}]]

  # hclk tree
  set hclk_mux [port_cell hclk]
  set maxima {}
  foreach iterm [sinks_below [[output_iterm $hclk_mux] getNet]] {
    lappend maxima [arrival $iterm max]
  }
  puts $handle [format "hclk: %d sinks, latest %.1f ps, skew %.1f ps" [llength $maxima] \
    [tcl::mathfunc::max {*}$maxima] [expr {[tcl::mathfunc::max {*}$maxima] - [tcl::mathfunc::min {*}$maxima]}]]
  puts $handle "budget at the slow corner in ps: mux 40, trunk and spine 150, gate 40, below 90, total 350, skew 80"
  close $handle
}

# Report the wire of the trunk and spine on each layer
proc report_trunk_layers {file} {
  set block [ord::get_db_block]
  set nets [list [[output_iterm [port_cell clk_core]] getNet]]
  foreach inst [$block getInsts] {
    if {[regexp {^clk_core_(trunk_[0-9]+|spine)$} [$inst getName]]} {
      lappend nets [[output_iterm $inst] getNet]
    }
  }
  file delete $file
  grt::create_wl_report_file $file 1
  foreach net $nets {
    grt::report_net_wire_length $net 0 1 1 $file
  }
  set handle [open $file a]
  foreach net $nets {
    set rule [$net getNonDefaultRule]
    puts $handle "rule [$net getName] [expr {$rule eq "NULL" ? "default" : [$rule getName]}]"
  }
  close $handle
}
