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
read_constraints_again $::env(SDC_FILE)
note "eco: parasitics from $slow_spef and $fast_spef"
report_stage_timing eco_before $reports/eco_before.rpt

# Read the one-corner lists
# flow/eco_list.tcl timed the final database at each corner in each mode
# alone, as sign-off does, and listed hold endpoints, slow clock pins, slow
# data pins and overloaded drivers. Each of the six lists must be whole.
if {![info exists ::env(ECO_LIST)] || ![file readable $::env(ECO_LIST)]} {
  error "eco: ECO_LIST does not name a readable list"
}
set list_hold {}
set list_clock_pins {}
set list_slew {}
set list_load {}
set ends 0
set handle [open $::env(ECO_LIST)]
foreach line [split [read $handle] \n] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line \t] kind mode corner pin value extra
  switch -- $kind {
    hold {
      set key [list $pin $corner]
      if {![dict exists $list_hold $key] || $value < [dict get $list_hold $key]} {
        dict set list_hold $key $value
      }
    }
    clock_slew {
      if {$corner eq "TT"} {
        if {![dict exists $list_clock_pins $pin] || $value > [dict get $list_clock_pins $pin]} {
          dict set list_clock_pins $pin $value
        }
      }
    }
    slew {
      dict set list_slew $pin 1
    }
    capacitance {
      dict set list_load $pin $value
    }
    end {
      incr ends
    }
    default {
      error "eco: cannot read the list line '$line'"
    }
  }
}
close $handle
if {$ends != 6} {
  error "eco: the list holds $ends of the six modes and corners"
}
note "eco: lists hold [dict size $list_hold] hold endpoints and corners, [dict size $list_clock_pins] slow clock pins at TT, [dict size $list_slew] slow data pins and [dict size $list_load] overloaded drivers"

# Open the routes for change
# repair_timing and repair_design are not used here. On a routed database
# repair_timing stopped with RSZ-0074 once the global router was loaded, and
# crashed in GlobalRouter::addDirtyNet without it. repair_design times the
# nets that it makes with no parasitics at all here, and run 14b, which used
# it, ended with test-enable slew up to 702 ps. The edits are made by hand
# below, from the routed geometry. Run 15, without repair_design, still
# ended with 668 ps at FF on the far end of one rerouted test-enable net
# (the same gate as run 14b's worst pin): the new route doubled the Elmore
# delay to those sinks (scripts/spef_elmore.py, 94 to 169 ps).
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

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The database keeps escaped names and the lists hold the timer's, so pins
# are found through the timer
proc db_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    return NULL
  }
  sta::sta_to_db_pin $pin
}

proc worst_setup {pin} {
  set ends [find_timing_paths -to $pin -path_delay max]
  if {[llength $ends] == 0} {
    return 1000.0
  }
  get_property [lindex $ends 0] slack
}

# Step up a buffer by one drive strength, keeping its flavour
set buffer_ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
proc stronger {master} {
  global buffer_ladder
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} {
    return ""
  }
  set index [lsearch -exact $buffer_ladder $size]
  foreach next [lrange $buffer_ladder [expr {$index + 1}] end] {
    if {[[ord::get_db] findMaster ${next}_ASAP7_75t_$flavour] ne "NULL"} {
      return ${next}_ASAP7_75t_$flavour
    }
  }
  return ""
}

# Clock pins with a slow edge
# Sign-off checks register clock pins at TT against 60 ps; run 13 had 15
# pins up to 69.2 ps at the far ends of five leaf nets (park buffer, match
# table and snoop-filter bank 3). Those slews come from the wire: a stronger
# leaf driver took the extent map's far SRAM pin only from 65.0 to 57.4 ps
# with a BUFx16f in place of a BUFx8, and bank 3's from 89.9 to 87.7. So each
# leaf's pins over 57 ps in the TT list move to a new leaf buffer of the same
# master at their centre, fed from the old leaf's own input net, which keeps
# their arrival close to their neighbours'. SRAM clock pins are left out: the
# clock-pin slew limit is not theirs.
set list_leaves {}
dict for {pin slew} $list_clock_pins {
  if {$slew <= 57.0} {
    continue
  }
  set iterm [db_pin $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin"
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  dict lappend list_leaves [[$iterm getNet] getName] $iterm
}
set leaf_index 0
set leaf_registers {}
dict for {name iterms} $list_leaves {
  set net [$block findNet $name]
  set driver [driver_inst $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    note "eco: clock net $name has no buffer driving it and stays"
    continue
  }
  set parent [[clock_input $driver] getNet]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  incr leaf_index
  set buffer [odb::dbInst_create $block [$driver getMaster] eco_leaf_$leaf_index]
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set leaf [odb::dbNet_create $block eco_leaf_${leaf_index}_clock]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $leaf
    lappend leaf_registers [[$iterm getInst] getName]
  }
  dict set touched $name $net
  lappend added $buffer
  note "eco: clock net $name, [llength $iterms] slow pins moved to a [[$driver getMaster] getName] fed from [$parent getName]"
}

# Drivers over their capacitance limit step up by one drive strength
set resized 0
dict for {pin load} $list_load {
  set iterm [db_pin $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin"
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set next [stronger $master]
  if {$next eq ""} {
    note "eco: overloaded driver [$inst getName] ($master) is not a buffer and stays"
    continue
  }
  replace_cell [$inst getName] $next
  lappend added $inst
  touch_inst $inst
  incr resized
  note "eco: overloaded driver [$inst getName], $load fF, $master to $next"
}

# Registers whose output net is over the slew limit get a stronger flop
# Run 20's slowest data pins at SS lay on the net of one snoop-filter
# register's QN (330 ps at the pin, from an SDFHx1), which also starts the
# match table's failing wait-index paths. A stronger flop of the same
# flavour drives the whole net, and its net is not split below.
set strong_nets {}
foreach pin [dict keys $list_slew] {
  set iterm [db_pin $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin"
  }
  set net [$iterm getNet]
  set inst [driver_inst $net]
  if {$inst eq "NULL" || [dict exists $strong_nets [$net getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^SDFHx[12]_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    continue
  }
  replace_cell [$inst getName] SDFHx3_ASAP7_75t_$flavour
  lappend added $inst
  touch_inst $inst
  dict set strong_nets [$net getName] 1
  incr resized
  note "eco: register [$inst getName] drives [$net getName] over the slew limit, $master to SDFHx3_ASAP7_75t_$flavour"
}

# A swap drops the parasitics of its nets, so they are read again
if {$resized > 0} {
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
}

# Test-enable nets over the slew limit
# Run 13's slow pins were the test enables of storage-gate clones at the far
# ends of two nets, each of 56 and 73 sinks over about 50 by 60 um, driven by
# a BUFx24. Run 15 moved only each net's slow sinks to a buffer of their own;
# the router then took the rest of the net, whose pins had changed, along a
# longer series path and its far sinks became the slowest (668 ps at FF).
# Every sink of such a net is now clustered instead: the farthest sink from
# the driver that is left starts a cluster, which takes the sinks left within
# split_radius of it, up to split_size of them, and each cluster gets a
# buffer at its centre. Sinks within split_near of the driver stay on the
# net. The net that remains then joins only the driver, the near sinks and
# the cluster buffers, however it is routed.
set split_radius 12.0
set split_size 16
set split_near 10.0
proc split_clusters {net} {
  global split_radius split_size split_near
  set driver [driver_inst $net]
  if {$driver eq "NULL"} {
    error "eco: net [$net getName] has no driver"
  }
  lassign [$driver getLocation] dx dy
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$ix / 1000.0}]
    set y [expr {$iy / 1000.0}]
    set far [expr {hypot($x - $dx / 1000.0, $y - $dy / 1000.0)}]
    if {$far > $split_near} {
      lappend sinks [list $far $x $y $iterm]
    }
  }
  set sinks [lsort -real -decreasing -index 0 $sinks]
  set clusters {}
  while {[llength $sinks] > 0} {
    lassign [lindex $sinks 0] far sx sy
    set members {}
    set rest {}
    foreach sink $sinks {
      lassign $sink far x y
      if {[llength $members] < $split_size && hypot($x - $sx, $y - $sy) <= $split_radius} {
        lappend members $sink
      } else {
        lappend rest $sink
      }
    }
    lappend clusters $members
    set sinks $rest
  }
  return $clusters
}

set split_nets {}
foreach pin [dict keys $list_slew] {
  set iterm [db_pin $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin"
  }
  set net [$iterm getNet]
  if {![dict exists $strong_nets [$net getName]]} {
    dict set split_nets [$net getName] $net
  }
}
set split_index 0
dict for {name net} $split_nets {
  set clusters [split_clusters $net]
  set count 0
  foreach members $clusters {
    set x 0.0
    set y 0.0
    set pins {}
    foreach sink $members {
      lassign $sink far sx sy iterm
      set x [expr {$x + $sx}]
      set y [expr {$y + $sy}]
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set x [format %.3f [expr {$x / [llength $members]}]]
    set y [format %.3f [expr {$y / [llength $members]}]]
    incr split_index
    set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins $pins -location [list $x $y] \
      -buffer_name eco_split_$split_index -net_name eco_split_$split_index]
    set inst [sta::sta_to_db_inst $buffer]
    lappend added $inst
    touch_inst $inst
    incr count [llength $members]
  }
  note "eco: net $name, $count sinks in [llength $clusters] clusters, each behind a BUFx6f"
}
if {[info exists ::env(ECO_SPLIT_ONLY)] && $::env(ECO_SPLIT_ONLY)} {
  note "eco: split only, nothing routed or written"
  exit 0
}

# Registers on port paths
# Sign-off holds the clock arrival of every clk_core register on a port path
# within 50 ps of their mean, at each corner (hclk's are held to 200 ps); run 20 missed it at SS by 6.5 ps, on 12
# of 1,720 registers, the earliest in the egress region. Those registers are
# taken here as the ends of the paths from the data inputs and the starts of
# the paths to the data outputs (clocks, resets, test and scan ports left
# out, clock gates too), and their mean is read at the slow corner. The clock
# edits below keep each of them within port_window of that mean, and the
# earliest are first delayed to reach it.
set port_window 40.0
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk_core hclk scan_clk rst_core_n hresetn test_mode scan_en} || [string match scan_in* $name]} {
      continue
    }
    lappend inputs $port
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set pins {}
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[get_name [get_property $path_end endpoint_clock]] eq "clk_core"} {
      lappend pins [get_property $path_end endpoint]
    }
  }
  foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 50 -unique_paths_to_endpoint] {
    if {[get_name [get_property $path_end startpoint_clock]] eq "clk_core"} {
      lappend pins [get_property $path_end startpoint]
    }
  }
  set registers {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isSequential] || [is_gate $inst] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    dict set registers [$inst getName] [arrival [$inst findITerm CLK] max]
  }
  return $registers
}
set port_regs [port_registers]
set port_sum 0.0
set port_low 1e9
set port_high -1e9
dict for {name at} $port_regs {
  set port_sum [expr {$port_sum + $at}]
  set port_low [expr {min($port_low, $at)}]
  set port_high [expr {max($port_high, $at)}]
}
if {[dict size $port_regs] == 0} {
  error "eco: no register on a port path"
}
set port_mean [expr {$port_sum / [dict size $port_regs]}]
note [format "eco: %d registers on port paths, clock arrival %.1f to %.1f ps, mean %.1f ps at the slow corner" \
  [dict size $port_regs] $port_low $port_high $port_mean]

# How far a register's clock may move earlier and later and stay near the
# port registers' mean; registers off port paths may move freely
proc port_room {names} {
  global port_regs port_mean port_window
  set earlier 1000.0
  set later 1000.0
  foreach name $names {
    if {[dict exists $port_regs $name]} {
      set at [dict get $port_regs $name]
      set earlier [expr {min($earlier, $at - ($port_mean - $port_window))}]
      set later [expr {min($later, $port_mean + $port_window - $at)}]
    }
  }
  list $earlier $later
}

# Launch registers ahead of their clock
# Run 13's worst setup paths start at a few registers whose clock arrives
# late in their region: bank 2's lookup stage at 622 ps at SS starts 248 of
# the 279 failing paths into the match table, whose registers are clocked at
# about 513 ps, and the ingress conflict-order flag at 621 ps starts the worst
# path into the decoder, clocked at 546 ps. Such a register's clock pin moves
# up its own branch: a BUFx4 beside it, fed from a net higher in the same
# tree below the same gates, clocks it earlier. The gain is what its failing
# paths need and 10 ps more, and no more than its own setup slack less 15 ps;
# the hold cells below then cover the paths that it now launches earlier.
set skew_index 0
set moved {}
proc clock_earlier {name slack {kind "launch register"}} {
  global block skew_index touched added
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  set now [arrival $clock_pin max]
  set data_pin [sta::find_pin $name/D]
  set own [expr {$data_pin eq "" ? 1000.0 : [worst_setup $data_pin]}]
  set want [expr {10.0 - $slack}]
  set most [expr {min($own - 15.0, [lindex [port_room [list $name]] 0])}]
  set chosen ""
  set gain 0.0

  # Climb through buffers only, never past a clock gate
  set net [$clock_pin getNet]
  while {1} {
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set input [clock_input $driver]
    set tap [expr {[arrival $input max] + 28.0}]
    set step [expr {$now - $tap}]
    if {$step > $most} {
      break
    }
    set chosen [$input getNet]
    set gain $step
    if {$step >= $want} {
      break
    }
    set net [$input getNet]
  }
  if {$chosen eq "" || $gain < 10.0} {
    note [format "eco: %s %s, setup %.1f ps, own setup %.1f ps: no earlier tap" $kind $name $slack $own]
    return
  }

  incr skew_index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] eco_skew_$skew_index]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set touched [[$clock_pin getNet] getName] [$clock_pin getNet]
  $clock_pin disconnect
  [$buffer findITerm A] connect $chosen
  set net [odb::dbNet_create $block eco_skew_${skew_index}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  lappend added $buffer
  note [format "eco: %s %s, setup %.1f ps, own setup %.1f ps: clocked from %s, about %.1f ps earlier" \
    $kind $name $slack $own [$chosen getName] $gain]
}

# Delay a capture register's clock by a chain of BUFx4 at its clock pin
# Each BUFx4 adds about 25 ps at SS. The chain is as long as its failing
# paths need and 10 ps more, and leaves 15 ps of setup on the paths that it
# launches. A storage gate whose enable misses its check (the write-data
# queue's gates from mem_wd_ready in run 13) is delayed the same way, and
# then the paths that it launches are those of its registers.
set delayed {}
set gate_sinks {}
proc clock_later {name slack} {
  global block skew_index touched added gate_sinks
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  set launch_pins [list [sta::find_pin $name/CLK]]
  set kind register
  if {[is_gate $inst]} {
    # A storage gate's registers launch what it delays
    set kind gate
    set launch_pins {}
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        lappend launch_pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        dict lappend gate_sinks $name [[$iterm getInst] getName]
      }
    }
  }
  set own 1000.0
  if {[llength $launch_pins] > 0} {
    set ends [find_timing_paths -from $launch_pins -path_delay max]
    if {[llength $ends] > 0} {
      set own [get_property [lindex $ends 0] slack]
    }
  }
  set moving [list $name]
  if {$kind eq "gate" && [dict exists $gate_sinks $name]} {
    set moving [dict get $gate_sinks $name]
  }
  set want [expr {int(ceil((10.0 - $slack) / 25.0))}]
  set most [expr {int(min($own - 15.0, [lindex [port_room $moving] 1]) / 25.0)}]
  set count [expr {min($want, $most)}]
  if {$count < 1} {
    note [format "eco: capture %s %s, setup %.1f ps, launching %.1f ps: no later clock" $kind $name $slack $own]
    return
  }
  delay_chain $inst $count
  note [format "eco: capture %s %s, setup %.1f ps, launching %.1f ps: clock delayed by %d BUFx4" \
    $kind $name $slack $own $count]
}

proc delay_chain {inst count} {
  global block skew_index touched added
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  dict set touched [$net getName] $net
  $clock_pin disconnect
  lassign [$inst getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    incr skew_index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] eco_skew_$skew_index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block eco_skew_${skew_index}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend added $buffer
  }
  $clock_pin connect $net
}

# Registers on port paths clocked too early
# Each gets the BUFx4 it needs to come within port_window of the mean, as
# far as the setup slack of what it launches allows (15 ps left). The hold
# cells below then cover the paths into it, as for any delayed register.
set balanced 0
dict for {name at} $port_regs {
  if {$at >= $port_mean - $port_window} {
    continue
  }
  set inst [$block findInst $name]
  set own 1000.0
  set ends [find_timing_paths -from [sta::find_pin $name/CLK] -path_delay max]
  if {[llength $ends] > 0} {
    set own [get_property [lindex $ends 0] slack]
  }
  set count [expr {min(int(ceil(($port_mean - $port_window - $at) / 25.0)), int(($own - 15.0) / 25.0))}]
  if {$count < 1} {
    note [format "eco: port register %s at %.1f ps, launching %.1f ps: no later clock" $name $at $own]
    continue
  }
  delay_chain $inst $count
  dict set delayed $name 1
  dict set port_regs $name [expr {$at + 25.0 * $count}]
  incr balanced
  note [format "eco: port register %s at %.1f ps, launching %.1f ps: clock delayed by %d BUFx4" $name $at $own $count]
}
note [format "eco: %d port registers delayed, setup %.1f ps" $balanced [picoseconds [sta::worst_slack_cmd max]]]

# Registers on port paths clocked too late
# Run 20's latest were the three M2S credit-return registers, 55 ps after the
# mean at SS. Each is clocked from higher in its branch, as a launch register
# below, by what it needs to come within port_window of the mean.
set advanced 0
dict for {name at} $port_regs {
  set need [expr {$at - $port_mean - $port_window}]
  if {$need <= 0} {
    continue
  }
  dict set moved $name 1
  clock_earlier $name [expr {10.0 - $need}] "late port register"
  incr advanced
}
note [format "eco: %d late port registers looked at, setup %.1f ps" $advanced [picoseconds [sta::worst_slack_cmd max]]]

proc failing_ends {} {
  find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1
}

proc register_of {pin {gates 0}} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} {
    return ""
  }
  if {[is_gate $inst] && (!$gates || [string match u_gate_* [$inst getName]])} {
    return ""
  }
  $inst getName
}

# A register clocked earlier can leave the next register of its region as
# the latest launch, so the search runs again until no new register starts a
# failing path, three rounds at most. Then the registers that still capture
# a failing path get a later clock, in two rounds.
for {set round 1} {$round <= 5} {incr round} {
  set launch {}
  foreach path_end [failing_ends] {
    set name [register_of [get_property $path_end startpoint]]
    if {$name eq "" || [dict exists $moved $name]} {
      continue
    }
    set slack [get_property $path_end slack]
    if {![dict exists $launch $name] || $slack < [dict get $launch $name]} {
      dict set launch $name $slack
    }
  }
  if {[dict size $launch] == 0} {
    break
  }
  dict for {name slack} $launch {
    dict set moved $name 1
    clock_earlier $name $slack
  }
  note [format "eco: launch round %d, setup %.1f ps" $round [picoseconds [sta::worst_slack_cmd max]]]
}
for {set round 1} {$round <= 2} {incr round} {
  set capture {}
  foreach path_end [failing_ends] {
    set name [register_of [get_property $path_end endpoint] 1]
    if {$name eq "" || [dict exists $delayed $name] || [dict exists $moved $name]} {
      continue
    }
    set slack [get_property $path_end slack]
    if {![dict exists $capture $name] || $slack < [dict get $capture $name]} {
      dict set capture $name $slack
    }
  }
  if {[dict size $capture] == 0} {
    break
  }
  dict for {name slack} $capture {
    dict set delayed $name 1
    clock_later $name $slack
  }
  note [format "eco: capture round %d, setup %.1f ps" $round [picoseconds [sta::worst_slack_cmd max]]]
}
note "eco: [dict size $moved] launch registers looked at, [dict size $delayed] capture registers looked at, $skew_index clock buffers added"
note [format "eco: after the clock edits, setup %.1f ps, hold %.1f ps in this session" \
  [picoseconds [sta::worst_slack_cmd max]] [picoseconds [sta::worst_slack_cmd min]]]

# Add delay cells in front of failing hold endpoints
# A HB1xp67 adds about 35 ps at SS, 15 at TT and 12 at FF. Each endpoint gets
# what the one-corner lists need for 8 ps of hold slack at every corner, or
# what this session needs for 15 ps at the fast corner on the paths that the
# clock edits changed, whichever is more: the lists match sign-off, and this
# session sees the clock edits above. An
# endpoint gets no more cells than its setup slack allows.
set hold_step {SS 35.0 TT 15.0 FF 12.0}
set need {}
dict for {key slack} $list_hold {
  lassign $key pin corner
  set count [expr {int(ceil((8.0 - $slack) / [dict get $hold_step $corner]))}]
  if {$count > 0 && (![dict exists $need $pin] || $count > [dict get $need $pin])} {
    dict set need $pin $count
  }
}
# This session's own hold is read only on the paths that the clock edits
# changed: from the registers clocked earlier and into those clocked later.
# Elsewhere the lists stand, because the port budgets here count from a
# register chosen for both corners at once.
# Each search frees the path ends of the one before, so every result is read
# into names and slacks at once.
proc need_cells {path_ends} {
  global need
  foreach path_end $path_ends {
    set pin [get_full_name [get_property $path_end endpoint]]
    set count [expr {int(ceil((15.0 - [get_property $path_end slack]) / 12.0))}]
    if {$count > 0 && (![dict exists $need $pin] || $count > [dict get $need $pin])} {
      dict set need $pin $count
    }
  }
}
proc data_pins {name} {
  set pins {}
  foreach pin_name {D SI} {
    set pin [sta::find_pin $name/$pin_name]
    if {$pin ne "" && $pin ne "NULL"} {
      lappend pins $pin
    }
  }
  return $pins
}
proc need_into {name} {
  foreach pin [data_pins $name] {
    need_cells [find_timing_paths -to $pin -path_delay min -slack_max 15 -group_path_count 10 -endpoint_path_count 1]
  }
}
proc need_from {name} {
  need_cells [find_timing_paths -from [sta::find_pin $name/CLK] -path_delay min -slack_max 15 \
    -group_path_count 1000 -endpoint_path_count 1]
}
# Registers clocked earlier launch earlier; registers clocked later, and
# those behind a delayed gate, capture later; registers on a new leaf may
# move either way.
foreach name [dict keys $moved] {
  need_from $name
}
foreach name [dict keys $delayed] {
  if {[dict exists $gate_sinks $name]} {
    foreach sink [dict get $gate_sinks $name] {
      need_into $sink
    }
    need_cells [find_timing_paths -to [sta::find_pin $name/ENA] -path_delay min -slack_max 15 \
      -group_path_count 10 -endpoint_path_count 1]
  } else {
    need_into $name
  }
}
foreach name $leaf_registers {
  need_from $name
  need_into $name
}
set index 0
set hold_cells 0
set short 0
dict for {name count} $need {
  set pin [sta::find_pin $name]
  if {$pin eq "" || [$pin is_top_level_port]} {
    continue
  }
  set setup [worst_setup $pin]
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
      -buffer_name eco_hold_$index -net_name eco_hold_$index]
    set inst [sta::sta_to_db_inst $buffer]
    lappend added $inst
    touch_inst $inst
    incr hold_cells
  }
}
note "eco: $hold_cells hold cells at [dict size $need] endpoints, $short of them short of setup slack for all they need"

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
  sta::redirect_file_begin $reports/eco_dry_paths.rpt
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 40 -endpoint_path_count 1] {
    puts [format "%8.1f %s -> %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 40 -endpoint_path_count 1] {
    puts [format "%8.1f hold %s -> %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  foreach name [dict keys $moved] {
    set pin [sta::find_pin $name/QN]
    if {$pin ne ""} {
      report_checks -through $pin -path_delay max -fields {slew cap fanout} -digits 1
    }
  }
  sta::redirect_file_end
  note "eco: dry run, nothing routed or written"
  exit 0
}

# Route the touched nets again
# Every net of a new or resized cell, and the leaf nets that lost a clock pin
foreach inst $added {
  touch_inst $inst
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

note "eco: $markers violations left by the router"
if {$markers > 0 || ![design_is_routed]} {
  error "the ECO routing is not clean, see $reports/eco_drc.rpt"
}
note "ECO database written"
