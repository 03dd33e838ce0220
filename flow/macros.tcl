# Macro placement

source [file join [file dirname [info script]] load.tcl]
load_design $build/floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Find the SRAMs by name
set snoop_filter {}
set park_buffer {}
set extent_map {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_sf_bank([0-3])\.} $name -> index]} {
    dict set snoop_filter $index $inst
  } elseif {[regexp {u_park_buffer\.u_sram([0-2])\.} $name -> index]} {
    dict set park_buffer $index $inst
  } elseif {[regexp {u_extent_map\.} $name]} {
    lappend extent_map $inst
  } else {
    error "macros: unexpected macro $name"
  }
}
if {[dict size $snoop_filter] != 4 || [dict size $park_buffer] != 3 || [llength $extent_map] != 1} {
  error "macros: expected 4 snoop-filter, 3 park-buffer and 1 extent-map SRAMs"
}
set extent_map [lindex $extent_map 0]

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [macro_size [dict get $snoop_filter 0]] sf_width sf_height
lassign [macro_size [dict get $park_buffer 0]] pb_width pb_height

# Lay out the three columns from the east edge
# From the east, the egress strip, then a channel and a column three times.
# At the planned core width of 276 um the first column starts at 110 um.
set egress_width 18.0
set channel 15.9
set column_width [expr {max(2 * $sf_width, $pb_width)}]
set columns_x0 [expr {$core_x1 - $egress_width - 3 * ($column_width + $channel)}]
note [format "macros: columns from x %.1f um, %.2f um wide, channels %.1f um" \
  [expr {$columns_x0 - $core_x0}] $column_width $channel]

proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  note [format "macros: %-32s %-5s at (%.3f, %.3f)" [$inst getName] $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Park buffer on the south edge
# R0 puts the clock pin at the top of the west edge, at the spine.
for {set column 0} {$column < 3} {incr column} {
  set x [expr {$columns_x0 + $column * ($column_width + $channel)}]
  put [dict get $park_buffer $column] $x $core_y0 R0
}

# Snoop-filter pairs directly above
# The west macro of a pair is mirrored (MX) and the east one turned (R180), so
# both clock pins are at the bottom and the signal pins face the channels.
# The 24 nm step above the park buffer puts the mirrored pins on M4 tracks.
set sf_y [expr {$core_y0 + $pb_height + 0.024}]
foreach {column west east} {0 0 1 1 2 3} {
  set x [expr {$columns_x0 + $column * ($column_width + $channel)}]
  put [dict get $snoop_filter $west] $x $sf_y MX
  put [dict get $snoop_filter $east] [expr {$x + $sf_width}] $sf_y R180
}

# Extent map on the east half of the last column, pins toward the egress
set x [expr {$columns_x0 + 2 * ($column_width + $channel) + $column_width - $sf_width}]
put $extent_map $x $sf_y R180

# Check for overlaps after snapping
set macros [concat [dict values $snoop_filter] [dict values $park_buffer] [list $extent_map]]
foreach inst $macros {
  set a [$inst getBBox]
  foreach other $macros {
    set b [$other getBBox]
    if {$inst ne $other && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "macros: [$inst getName] overlaps [$other getName]"
    }
  }
}

write_db $build/macros.odb
note "macros written"
