# Global placement

source [file join [file dirname [info script]] load.tcl]
load_design $build/scan_swap.odb

# Set the target density from the free area
# The placer gets eight points above the utilization of the area left by the
# macros and their keep-outs, which spreads the logic into the channels.
set block [ord::get_db_block]
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
set density [expr {min(0.90, $cell_area / $free_area + 0.08)}]
note [format "global_place: cells %.0f um2 in %.0f um2 of rows (%.1f%%), density %.2f" \
  $cell_area $free_area [expr {100 * $cell_area / $free_area}] $density]

# Place the regional gates on the spine
# The spine runs east-west along the top of the park-buffer macros, where
# every macro clock pin lies. Each snoop-filter gate and the egress gate sit
# in the channel beside their macro clock pin, clear of its keep-out, the
# park-buffer gate beside the middle park-buffer pin, and the ingress and
# match-table gates at the middle of their regions.
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]

proc clock_pin_at {pattern} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      set box [[$inst findITerm clk] getBBox]
      set middle_x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
      set side [expr {[$box xMin] < $middle_x ? -3.0 : 1.5}]
      return [list [expr {[ord::dbu_to_microns [$box xMin]] + $side}] [ord::dbu_to_microns [$box yMin]]]
    }
  }
  error "global_place: no macro matches $pattern"
}

lassign [clock_pin_at {u_park_buffer\.u_sram1\.}] park_x spine_y
set spine [dict create \
  ingress [list [expr {$core_x0 + 0.12 * $core_width}] $spine_y] \
  match [list [expr {$core_x0 + 0.32 * $core_width}] $spine_y] \
  sf0 [clock_pin_at {u_sf_bank0\.}] \
  sf1 [clock_pin_at {u_sf_bank1\.}] \
  sf2 [clock_pin_at {u_sf_bank2\.}] \
  sf3 [clock_pin_at {u_sf_bank3\.}] \
  park [list $park_x $spine_y] \
  egress [clock_pin_at {u_extent_map\.}]]

# Snap a gate onto a row and step east past fixed cells
proc place_on_row {inst x y} {
  global block
  set master [$inst getMaster]
  set width [$master getWidth]
  set target_y [ord::microns_to_dbu $y]
  set best NULL
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= [ord::microns_to_dbu $x] && [ord::microns_to_dbu $x] + $width <= [$box xMax]
        && ($best eq "NULL" || abs([$box yMin] - $target_y) < abs([[$best getBBox] yMin] - $target_y))} {
      set best $row
    }
  }
  if {$best eq "NULL"} {
    error "global_place: no row under ([format %.1f $x], [format %.1f $y]) for [$inst getName]"
  }
  set box [$best getBBox]
  set site [$best getSpacing]
  set left [expr {[$box xMin] + (([ord::microns_to_dbu $x] - [$box xMin]) / $site) * $site}]
  set row_y [$box yMin]
  set top [expr {$row_y + [$master getHeight]}]
  set blockers {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other isFixed] && $other ne $inst && [$other_box yMin] < $top && $row_y < [$other_box yMax]} {
      lappend blockers [list [$other_box xMin] [$other_box xMax]]
    }
  }
  for {set step 0} {$step < 200} {incr step} {
    set clear 1
    foreach span $blockers {
      if {[lindex $span 0] < $left + $width && $left < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      break
    }
    incr left $site
  }
  $inst setOrient [$best getOrient]
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  note [format "global_place: %-24s at (%.2f, %.2f)" [$inst getName] \
    [ord::dbu_to_microns $left] [ord::dbu_to_microns $row_y]]
}

# Place the root multiplexers beside their clock pins
set core_y0 [ord::dbu_to_microns [$core yMin]]
foreach {tree port} {u_clock_mux_core clk_core u_clock_mux_hclk hclk} {
  set pin_box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set found 0
  foreach inst [$block getInsts] {
    if {[string match "$tree.*" [$inst getName]] && [string match AO22* [[$inst getMaster] getName]]} {
      place_on_row $inst [expr {max($pin_x, $core_x0 + 1.0)}] [expr {$core_y0 + 0.3}]
      set found 1
    }
  }
  if {!$found} {
    error "global_place: no multiplexer cell in $tree"
  }
}

foreach inst [$block getInsts] {
  if {[regexp {^u_gate_(\w+)\.} [$inst getName] -> region] && [string match ICG* [[$inst getMaster] getName]]} {
    place_on_row $inst {*}[dict get $spine $region]
    dict unset spine $region
  }
}
if {[dict size $spine] > 0} {
  error "global_place: no gate found for [dict keys $spine]"
}

global_placement -density $density -pad_left 1 -pad_right 1

write_db $build/global_place.odb
note "global placement written"
