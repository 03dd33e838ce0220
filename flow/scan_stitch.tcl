# Scan chain stitching

source [file join [file dirname [info script]] load.tcl]
load_design $build/global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# Trace a clock net back to its tree root
# The walk passes buffers, inverters and clock gates (by their CLK pin) and
# stops at the root multiplexer of either tree.
set roots {}
proc clock_root {net} {
  global roots
  set start [$net getName]
  if {[dict exists $roots $start]} {
    return [dict get $roots $start]
  }
  set root unknown
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports] > 0} {
        set root [[lindex $ports 0] getName]
      }
      break
    }
    set inst [$driver getInst]
    if {[regexp {u_clock_mux_(core|hclk)} [$inst getName] -> tree]} {
      set root [expr {$tree eq "core" ? "clk_core" : "hclk"}]
      break
    }
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  dict set roots $start $root
  return $root
}

# Collect the scan flops with their place and clock tree
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set tree [clock_root $clock_net]
  if {$tree ne "clk_core" && $tree ne "hclk"} {
    error "scan_stitch: [$inst getName] is clocked from $tree"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y $tree]
}
set total [llength $flops]
note "scan_stitch: $total scan flops"

# Cut the die into stripes by x, one chain each
# Stripe sizes differ by at most one. In each stripe the hclk flops come
# first, so a chain crosses between the trees at most once.
set flops [lsort -integer -index 1 $flops]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$base + ($chain < $extra ? 1 : 0)}]
  set stripe [lrange $flops $first [expr {$first + $size - 1}]]
  incr first $size

  # Order by snake, up the western half and down the eastern half
  set middle [lindex [lsort -integer -index 1 $stripe] [expr {$size / 2}] 1]
  set ordered {}
  foreach tree {hclk clk_core} {
    set west {}
    set east {}
    foreach flop $stripe {
      if {[lindex $flop 3] ne $tree} {
        continue
      }
      if {[lindex $flop 1] < $middle} {
        lappend west $flop
      } else {
        lappend east $flop
      }
    }
    lappend ordered {*}[lsort -integer -index 2 $west] {*}[lsort -integer -decreasing -index 2 $east]
  }
  lappend chains $ordered
}

# Remove a net that drives nothing, with the buffers that only feed it
# Synthesis ties a scan_out through a buffer; once the port leaves that net,
# the buffer's net would keep the port's name and write a second driver.
proc remove_dead_net {net} {
  global block
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match TIE* $master]} {
        set input [$inst findITerm A]
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
        note "scan_stitch: removing dead [$inst getName] ($master) on [$net getName]"
        odb::dbInst_destroy $inst
      } else {
        return
      }
    }
    note "scan_stitch: removing dead net [$net getName]"
    odb::dbNet_destroy $net
    set net $next
  }
}

proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$port getNet]
  set busy [expr {$net ne "NULL" && ([llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 1)}]
  if {$net eq "NULL" || ([$port getIoType] eq "OUTPUT" && $busy)} {
    # Give an output its own net. A tied-off scan_out shares the tie cell's net.
    if {$net ne "NULL"} {
      $port disconnect
      remove_dead_net $net
    }
    set net [odb::dbNet_create $block "scan_port_$name"]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Put a buffer between a scan port and its logic
# Every switching port needs a buffer of its own, and buffer_ports left the
# scan ports out. The buffer sits at the port and drives the port's old net.
proc port_buffer {name} {
  global block db
  set port [$block findBTerm $name]
  set box [[lindex [$port getBPins] 0] getBBox]
  set tag [string map {\[ _ \] {}} $name]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "${tag}_buffer"]
  set inner [odb::dbNet_create $block "${tag}_inner"]
  set outer [$port getNet]
  foreach iterm [$outer getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $outer
  }
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Stitch each chain
set test_mode [port_net test_mode]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set report [open $build/reports/scan_chains.txt w]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  set previous_tree ""
  set previous_inst ""
  set lockups 0
  set members [lindex $chains $chain]
  foreach flop $members {
    lassign $flop inst x y tree

    # Insert a lockup latch from hclk into clk_core
    # The latch is open while the hclk side is low, so the hclk flop's new
    # value reaches the clk_core flop half a cycle late and cannot race it.
    if {$previous_tree eq "hclk" && $tree eq "clk_core"} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous [output_net $latch Q]
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr lockups
    } elseif {$previous_tree eq "clk_core" && $tree eq "hclk"} {
      error "scan_stitch: chain $chain crosses from clk_core back to hclk"
    }

    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    set previous_tree $tree
    set previous_inst $inst
  }

  # Gate scan_out with test_mode, which holds it at 0 in functional use
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect [port_net "scan_out\[$chain\]"]
  lassign [$previous_inst getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  lappend lengths [llength $members]
  puts $report "chain $chain length [llength $members] lockup_latches $lockups"
  foreach flop $members {
    puts $report "  [[lindex $flop 0] getName] [lindex $flop 3]"
  }
  note [format "scan_stitch: chain %2d, %5d flops, %d lockup latch" $chain [llength $members] $lockups]
}
close $report

for {set chain 0} {$chain < $chain_count} {incr chain} {
  port_buffer "scan_in\[$chain\]"
  port_buffer "scan_out\[$chain\]"
}

set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1} {
  error "scan_stitch: chain lengths differ by $spread"
}

global_connect
write_db $build/scan_stitch.odb
note "scan chains written"
