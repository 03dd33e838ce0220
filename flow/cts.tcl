# Clock trunk, spine and tree

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_regions.tcl]
set_thread_count $::env(ROUTE_THREADS)
load_design $::env(PLACED_DB) slow
set reports $build/reports
file mkdir $reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# List the macros once
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Move a point east or west out of any macro and into the core
# Macros that stand back to back are merged into one span first. A 2 um
# margin keeps the cell off the macro's halo row.
proc free_spot {x y} {
  global core dbu macros
  set margin [expr {2 * $dbu}]
  set spans {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {$y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      lappend spans [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    if {[llength $merged] > 0 && [lindex $span 0] <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
    } else {
      lappend merged $span
    }
  }
  foreach span $merged {
    lassign $span west east
    if {$x > $west && $x < $east} {
      set x [expr {$x - $west < $east - $x ? $west : $east}]
    }
  }
  set x [expr {max([$core xMin] + $margin, min($x, [$core xMax] - 6 * $margin))}]
  list $x $y
}

proc place_at {name point} {
  [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
  place_inst -name $name -location [list [um [lindex $point 0]] [um [lindex $point 1]]] -status PLACED
}

# Insert a buffer on some loads of one net and name its output net
# insert_buffer appends a number to the names it is given, so both are set
# again afterwards.
proc buffer_loads {cell name iterms point} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [um [lindex $point 0]] [um [lindex $point 1]]] \
    -buffer_name $name -net_name ${name}_out]
  set inst [sta::sta_to_db_inst $buffer]
  $inst rename $name
  set net [[output_iterm $inst] getNet]
  $net rename ${name}_out
  $net setSigType CLOCK
  return $inst
}

# Add a buffer at a point, driven from a net, and return its output net
# It is built in the database, with no timing update.
proc clock_buffer {master name x y net} {
  set buffer [odb::dbInst_create $::block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $::block ${name}_out]
  $out setSigType CLOCK
  [$buffer findITerm Y] connect $out
  return $out
}

# Root multiplexers beside their pins
# The kit's AO cell of the same size is swapped to LVT, as for every clock cell.
foreach port {clk_core hclk} {
  set mux [port_cell $port]
  set lvt [regsub {_(R|SL)$} [[$mux getMaster] getName] _L]
  replace_cell [$mux getName] $lvt
  set pin [[$block findBTerm $port] getBBox]
  place_at [$mux getName] [list [expr {[$pin xMin] + $dbu}] [expr {[$core yMin] + $dbu}]]
  note "cts: root multiplexer [$mux getName] for $port is $lvt at the pin"
}
set mux [port_cell clk_core]
set root_net [[output_iterm $mux] getNet]

# Spine height
# Every SRAM clock pin lies close to the boundary between the park-buffer
# macros and the macros above them, and the spine runs at their mean height.
set sram_clocks {}
set heights {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
        set box [$iterm getBBox]
        lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend sram_clocks $iterm [$iterm getNet]
      }
    }
  }
}
set spine_y [expr {round([tcl::mathop::+ {*}$heights] / [llength $heights])}]
note "cts: spine at y = [um $spine_y] um from [llength $heights] SRAM clock pins"

# Take the SRAM clocks off their gates
# They go back on a leaf of their own gate's tree once it is built, so that
# the tree builder does not clock them on a separate macro branch.
foreach {iterm net} $sram_clocks {
  $iterm disconnect
}

# Clone the large storage gates
# A storage gate with hundreds of flops gets a tree of its own below it, in
# series with the regional tree above, and its enable is checked at a clock
# edge that the whole lower tree ahead of the flops. Each gate is split into
# clones of at most 20 flops within 40 um that share its enable and test
# enable, every clone at the centre of its own cluster, so that each clone
# hangs on a leaf of the regional tree and drives its flops directly.
# Clones of 32 flops within 50 um reached 105 ps of clock-pin slew at SS on
# ICGx8DC in run 12, against the limit of 60 ps at TT.
set clone_limit 20
set clone_span [expr {40 * $dbu}]
set clone_count 0

# Split loads into clusters of at most limit within a span, by halving along
# the longer side. With whole set, each cut leaves whole clusters of nearly
# equal size on both sides, rather than two halves.
proc split_group {iterms limit span {whole 0}} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $limit && $width + $height <= $span} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [centre [$iterm getInst]] $axis] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set count [llength $sorted]
  if {$whole} {
    set parts [expr {max(2, ($count + $limit - 1) / $limit)}]
    set cut [expr {int(round(double($count) * ($parts / 2) / $parts))}]
  } else {
    set cut [expr {$count / 2}]
  }
  concat [split_group [lrange $sorted 0 [expr {$cut - 1}]] $limit $span $whole] \
    [split_group [lrange $sorted $cut end] $limit $span $whole]
}

proc split_sinks {iterms} {
  global clone_limit clone_span
  split_group $iterms $clone_limit $clone_span
}

proc sink_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

foreach gate [$block getInsts] {
  if {![is_gate $gate] || [string match u_gate_* [$gate getName]]} {
    continue
  }
  set out_net [[output_iterm $gate] getNet]
  set sinks {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set clusters [split_sinks $sinks]
  if {[llength $clusters] <= 1} {
    continue
  }
  $gate setPlacementStatus PLACED
  $gate setLocation {*}[sink_centre [lindex $clusters 0]]
  foreach cluster [lrange $clusters 1 end] {
    set name [$gate getName]_clone_[incr clone_count]
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation {*}[sink_centre $cluster]
    $clone setPlacementStatus PLACED
  }
}
note "cts: $clone_count storage gate clones of at most $clone_limit flops"

# Centroid of all clk_core sinks
set xs {}
foreach {region gate} [regional_gates] {
  foreach iterm [[[output_iterm $gate] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend xs [lindex [centre [$iterm getInst]] 0]
    }
  }
}
set spine_centre [free_spot [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] $spine_y]
note "cts: sink centre at x = [um [lindex $spine_centre 0]] um"

# Regional gates on the spine
# A gate that placement has already fixed on the spine stays there. Any other
# goes to the centroid of its own sinks, moved onto the spine. Each gate taps
# the spine where it stands.
set spine_loads {}
foreach {region gate} [regional_gates] {
  set sum_x 0
  set count 0
  foreach iterm [[[output_iterm $gate] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr sum_x [lindex [centre [$iterm getInst]] 0]
      incr count
    }
  }
  # FLAT_GATE_CELL sets another size for the trial of flow/clock_flat.tcl
  replace_cell [$gate getName] [expr {[info exists ::env(FLAT_GATE_CELL)] ? $::env(FLAT_GATE_CELL) : "ICGx4_ASAP7_75t_L"}]
  if {![$gate isFixed]} {
    place_at [$gate getName] [free_spot [expr {$sum_x / $count}] $spine_y]
  }
  lappend spine_loads [clock_input $gate]
  note [format "cts: gate %-22s %5d sinks, on the spine at (%.1f, %.1f) um, sink centroid x = %.1f um" \
    [$gate getName] $count {*}[lmap value [centre $gate] {um $value}] [um [expr {$sum_x / $count}]]]
}

# Ungated flops on a tap of their own
# The tap is a size that is not in the tree's buffer list, because the tree
# builder skips a net whose driver is one of its own buffers.
set free_loads {}
set sum_x 0
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && ![is_gate $inst]} {
    lappend free_loads $iterm
    incr sum_x [lindex [centre $inst] 0]
  }
}
set spot [free_spot [expr {$sum_x / [llength $free_loads]}] $spine_y]
set free_tap [buffer_loads BUFx16f_ASAP7_75t_L clk_core_tap_free $free_loads $spot]
[[output_iterm $free_tap] getNet] rename clk_core_free
lappend spine_loads [clock_input $free_tap]
note [format "cts: %d ungated sinks on a tap at x = %.1f um" [llength $free_loads] [um [lindex $spot 0]]]

# Spine driver at the centre
set driver [buffer_loads BUFx24_ASAP7_75t_L clk_core_spine $spine_loads $spine_centre]
set trunk_loads [list [clock_input $driver]]
set trunk_nets [list $root_net [[output_iterm $driver] getNet]]

# Trunk from the multiplexer to the centre
# It runs east along the south edge, then north to the spine. The first
# buffer sits beside the multiplexer, and the others are spread evenly at no
# more than 200 um apart. Each buffer costs about 30 ps at the slow corner,
# far more than its share of M6 or M7 wire, so the stages are long.
set start [centre $mux]
set east_leg [expr {[lindex $spine_centre 0] - [lindex $start 0]}]
set north_leg [expr {[lindex $spine_centre 1] - [lindex $start 1]}]
set length [expr {abs($east_leg) + abs($north_leg)}]
set stages [expr {int(ceil($length / (200.0 * $dbu)))}]
for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
  set along [expr {$length * $stage / $stages}]
  if {$along <= abs($east_leg)} {
    set point [list [expr {[lindex $start 0] + ($east_leg < 0 ? -$along : $along)}] [lindex $start 1]]
  } else {
    set point [list [lindex $spine_centre 0] [expr {[lindex $start 1] + ($along - abs($east_leg)) * ($north_leg < 0 ? -1 : 1)}]]
  }
  set point [free_spot {*}$point]
  set buffer [buffer_loads BUFx24_ASAP7_75t_L clk_core_trunk_$stage $trunk_loads $point]
  set trunk_loads [list [clock_input $buffer]]
  lappend trunk_nets [[output_iterm $buffer] getNet]
  note [format "cts: trunk buffer %d at (%.1f, %.1f) um" $stage [um [lindex $point 0]] [um [lindex $point 1]]]
}
note [format "cts: trunk of %.0f um in %d stages" [um $length] $stages]

# Legalize the clock cells and hold them
global_connect
detailed_placement
set clock_cells [list $mux [port_cell hclk]]
foreach inst [$block getInsts] {
  if {[regexp {^(clk_core_(trunk|spine|tap)|u_gate_)} [$inst getName]]} {
    lappend clock_cells $inst
  }
}
foreach inst $clock_cells {
  $inst setPlacementStatus FIRM
}

# Trunk and spine on M6 and M7 at double width and spacing
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Trees below every gate, the ungated tap and the hclk root
# Only the listed nets get a tree, so every gated net is named here, those of
# clock gates below the regional ones too. A storage gate whose flops lie
# within 60 um needs no tree: the tree builder gave such a net three levels
# of buffers (about 200 ps), while one gate drives 32 flops at once.
# An ICGx4 gave up to 169 ps of clock-pin slew at TT on 32 flops (run 10),
# against the limit of 60. ICGx8DC rises in 46 ps into 46 fF at TT and
# ICGx5 in 40 ps into 23 fF, so gates with more than 12 flops get the first.
set direct_span [expr {60 * $dbu}]
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set tree_nets {}
set direct_gates 0
foreach inst [$block getInsts] {
  if {![is_gate $inst]} {
    continue
  }
  set net [[output_iterm $inst] getNet]
  if {![string match u_gate_* [$inst getName]] && [net_span $net] <= $direct_span} {
    set flops [expr {[llength [$net getITerms]] - 1}]
    replace_cell [$inst getName] [expr {$flops > 12 ? "ICGx8DC_ASAP7_75t_L" : "ICGx5_ASAP7_75t_L"}]
    incr direct_gates
  } else {
    lappend tree_nets $net
  }
}
note "cts: $direct_gates storage gates drive their flops directly"
lappend tree_nets [$block findNet clk_core_free] [[output_iterm [port_cell hclk]] getNet]
set tree_names {}
foreach net $tree_nets {
  lappend tree_names [$net getName]
}
note "cts: building trees on $tree_names"
# A trial, off unless CTS_FLAT is 1: shallow trees of the project's own
# below the regional gates and the ungated tap, the tree builder for hclk
# alone (flow/clock_flat.tcl, run 17).
if {[info exists ::env(CTS_FLAT)] && $::env(CTS_FLAT)} {
  source [file join [file dirname [info script]] clock_flat.tcl]
  set hclk_root [[output_iterm [port_cell hclk]] getNet]
  foreach net $tree_nets {
    if {$net ne $hclk_root} {
      flat_tree $net
    }
  }
  note "cts: flat trees with $::flat_buffers buffers"
  set tree_names [list [$hclk_root getName]]
}
# Leaves of 30 flops within 60 um on BUFx8 reached 100 ps of clock-pin slew
# at SS in run 12, so clusters are now 20 flops within 45 um.
clock_tree_synthesis -clk_nets $tree_names -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 45 \
  -repair_clock_nets

# Hang each SRAM clock on the nearest leaf of its own gate's tree
# Only nets reached through buffers and inverters are candidates, because a
# leaf behind a storage gate would clock the SRAM with that gate's enable.
proc repeated_nets {net} {
  set nets [list $net]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        set next [[output_iterm [$iterm getInst]] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
          lappend pending $next
        }
      }
    }
  }
  return $nets
}

foreach {iterm net} $sram_clocks {
  set box [$iterm getBBox]
  set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set best NULL
  set best_distance 0
  foreach leaf [repeated_nets $net] {
    set flops 0
    foreach sink [$leaf getITerms] {
      if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isSequential]} {
        incr flops
      }
    }
    if {$flops == 0} {
      continue
    }
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [centre [$driver getInst]] x y
        set distance [expr {abs($x - [lindex $pin 0]) + abs($y - [lindex $pin 1])}]
        if {$best eq "NULL" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  $iterm connect $best
  note [format "cts: %s/clk on %s, %.1f um from its driver" [[$iterm getInst] getName] [$best getName] [um $best_distance]]
}

# Read the constraints again with the tree in place
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Buffer far flops on slow clock nets
# The ungated tree is shallow, so its branch buffers drive up to ten flops
# straight across the die, and these reached 178 ps of clock-pin slew at SS
# (110 ps at TT in run 12, against 60). On a net with a flop over 85 ps, the
# flops are grouped within 20 um, and each group more than 15 um from the
# driver gets a BUFx8 at its centre. Storage gates count as flops here.
set far_buffers 0
set slow_nets {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > 85.0} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set slow_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach name [dict keys $slow_nets] {
  set net [$block findNet $name]
  set driver NULL
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] isSequential] && ![string match u_gate_* [[$iterm getInst] getName]]} {
      lappend flops $iterm
    }
  }
  if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
    continue
  }
  lassign [centre $driver] driver_x driver_y
  set groups {}
  foreach iterm $flops {
    lassign [centre [$iterm getInst]] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y members
      if {abs($x - $group_x) + abs($y - $group_y) <= 20 * $dbu} {
        lset groups $index [list $group_x $group_y [concat $members [list $iterm]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  foreach group $groups {
    lassign $group group_x group_y members
    set point [sink_centre $members]
    if {abs([lindex $point 0] - $driver_x) + abs([lindex $point 1] - $driver_y) <= 15 * $dbu} {
      continue
    }
    buffer_loads BUFx8_ASAP7_75t_L clk_core_far_[incr far_buffers] $members [free_spot {*}$point]
  }
}
note "cts: [dict size $slow_nets] clock nets with a flop over 85 ps, $far_buffers buffers at far flops"
estimate_parasitics -placement

# For trials, the tree can be saved before any balancing and the stage ended
if {[info exists ::env(CTS_STOP_BEFORE_BALANCE)]} {
  write_db $build/cts_unbalanced.odb
  exit
}

# Midpoint of the late sink arrivals below each region's root
proc region_midpoints {} {
  set roots [regional_gates]
  dict set roots free [[ord::get_db_block] findInst clk_core_tap_free]
  set midpoints {}
  dict for {region inst} $roots {
    set times {}
    foreach iterm [sinks_below [[output_iterm $inst] getNet]] {
      lappend times [arrival $iterm max]
    }
    dict set midpoints $region [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
  }
  return $midpoints
}

# Add delay buffers in front of a region's root
proc add_delay {region count} {
  global block
  set inst [expr {$region eq "free" ? [$block findInst clk_core_tap_free] : [dict get [regional_gates] $region]}]
  for {set index 1} {$index <= $count} {incr index} {
    set name clk_core_delay_${region}_[incr ::delay_count]
    buffer_loads BUFx4_ASAP7_75t_L $name [list [clock_input $inst]] [centre $inst]
  }
}

# Balance the branches inside each region
# The tree builder balances each listed net alone, so flops behind a storage
# gate arrive up to 360 ps after the flops next to them, all of which becomes
# hold repair. Each branch gets delay buffers at its highest node until its
# latest sink lines up with the region's 99th percentile. A BUFx4 in a chain
# adds 25.6 ps at the slow corner, as the region balancing below measured.
set branch_step 25.6
proc branch_children {inst} {
  set children {}
  set sinks {}
  set net [[output_iterm $inst] getNet]
  if {$net eq "NULL"} {
    return [list {} {}]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_repeater $load] || ([is_gate $load] && ![string match u_gate_* [$load getName]])} {
      lappend children $load
    } elseif {[[$load getMaster] isBlock] || [[$load getMaster] isSequential]} {
      lappend sinks $iterm
    }
  }
  list $children $sinks
}

proc branch_latest {inst} {
  global latest_below
  lassign [branch_children $inst] children sinks
  set latest 0.0
  foreach iterm $sinks {
    set latest [expr {max($latest, [arrival $iterm max])}]
  }
  foreach child $children {
    set latest [expr {max($latest, [branch_latest $child])}]
  }
  dict set latest_below [$inst getName] $latest
  return $latest
}

# Put a chain of delay buffers in front of a clock pin
# The chain is built in the database, because insert_buffer updates timing
# at every call and takes too long for thousands of buffers.
proc delay_chain {inst count} {
  global block branch_buffers branch_master
  set pin [clock_input $inst]
  set net [$pin getNet]
  lassign [centre $inst] x y
  $pin disconnect
  for {set index 0} {$index < $count} {incr index} {
    set net [clock_buffer $branch_master clk_core_branch_[incr branch_buffers] $x $y $net]
  }
  $pin connect $net
}

proc balance_branch {inst target added} {
  global latest_below branch_step branch_buffers
  set need [expr {$target - [dict get $latest_below [$inst getName]] - $added}]
  set count [expr {int($need / $branch_step)}]
  if {$count > 0 && ![string match u_gate_* [$inst getName]] && [$inst getName] ne "clk_core_tap_free"} {
    delay_chain $inst $count
    set added [expr {$added + $count * $branch_step}]
  }
  foreach child [lindex [branch_children $inst] 0] {
    balance_branch $child $target $added
  }
}

set branch_buffers 0
set branch_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set branch_roots [regional_gates]
dict set branch_roots free [$block findInst clk_core_tap_free]
dict for {region inst} $branch_roots {
  set latest_below {}
  set times {}
  foreach iterm [sinks_below [[output_iterm $inst] getNet]] {
    lappend times [arrival $iterm max]
  }
  set times [lsort -real $times]
  set target [lindex $times [expr {int(0.99 * ([llength $times] - 1))}]]
  set before $branch_buffers
  branch_latest $inst
  balance_branch $inst $target 0.0
  note [format "cts: region %-8s sinks %.1f to %.1f ps, branches delayed to %.1f ps with %d buffers" \
    $region [lindex $times 0] [lindex $times end] $target [expr {$branch_buffers - $before}]]
}
estimate_parasitics -placement

# Balance the regions
# The tree builder balances each branch on its own, so shallower branches get
# delay buffers in front of their root until their midpoints line up with the
# latest one. A first pass counts 30 ps a buffer, which is a little more than
# a BUFx4 takes here, and a second pass adds what is still missing at the
# delay that the first pass measured.
set delay_count 0
set midpoints [region_midpoints]
set latest [tcl::mathfunc::max {*}[dict values $midpoints]]
set added {}
dict for {region midpoint} $midpoints {
  set count [expr {int(($latest - $midpoint) / 30.0)}]
  add_delay $region $count
  dict set added $region $count
}
estimate_parasitics -placement
set after [region_midpoints]
set gained 0.0
set total 0
dict for {region count} $added {
  set gained [expr {$gained + [dict get $after $region] - [dict get $midpoints $region]}]
  incr total $count
}
set step [expr {$total > 0 ? $gained / $total : 20.0}]
dict for {region midpoint} $after {
  set count [expr {int(($latest - $midpoint) / $step + 0.5)}]
  add_delay $region $count
  dict incr added $region $count
}
estimate_parasitics -placement
dict for {region midpoint} [region_midpoints] {
  note [format "cts: region %-8s midpoint %6.1f ps before balancing, %6.1f ps after %d delay buffers" \
    $region [dict get $midpoints $region] $midpoint [dict get $added $region]]
}

# Delay the hclk tree to the clk_core tree
# In shift mode scan_clk drives both trees, and the ports count from its mean
# arrival, which the clk_core flops set. An hclk tree 600 ps shorter broke hold
# from the hclk flops into the core side's synchronizers and at the AHB
# outputs. Both clocks are asynchronous in func, where the AHB ports count from
# hclk's own mean arrival, so a delay chain at the hclk root costs nothing there.
proc midpoint {iterms} {
  set times {}
  foreach iterm $iterms {
    lappend times [arrival $iterm max]
  }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
}
set hclk_net [[output_iterm [port_cell hclk]] getNet]
set hclk_midpoint [midpoint [sinks_below $hclk_net]]
set core_midpoint [tcl::mathfunc::max {*}[dict values [region_midpoints]]]
set hclk_delays [expr {int(($core_midpoint - $hclk_midpoint) / $branch_step + 0.5)}]
if {$hclk_delays > 0} {
  set loads {}
  foreach iterm [$hclk_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [centre [port_cell hclk]] x y
  set net $hclk_net
  for {set index 1} {$index <= $hclk_delays} {incr index} {
    set net [clock_buffer $branch_master clk_hclk_delay_$index $x $y $net]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}
estimate_parasitics -placement
note [format "cts: hclk midpoint %.1f ps against clk_core %.1f ps before, %.1f ps after %d delay buffers" \
  $hclk_midpoint $core_midpoint [midpoint [sinks_below $hclk_net]] $hclk_delays]

# Legalize the tree buffers
global_connect
detailed_placement
check_placement
estimate_parasitics -placement

# Report the tree
report_clock_regions $reports/cts_regions.rpt
note "cts: insertion delay at the slow corner\n[exec cat $reports/cts_regions.rpt]"
sta::redirect_file_begin $reports/cts_timing.rpt
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
sta::redirect_file_end
note "cts: [exec cat $reports/cts_timing.rpt]"
set counts [count_cells]
note "cts: [dict get $counts cells] cells, [dict get $counts flops] sequential"

write_db $build/cts.odb
note "clock tree written"
