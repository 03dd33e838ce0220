# Pin placement

source [file join [file dirname [info script]] load.tcl]
load_design $build/macros.odb
suppress_message PPL 70

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Group the ports by bus
set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend buses $base [list $index $name]
  } else {
    dict lappend buses $name [list 0 $name]
  }
}

proc expand {token} {
  global buses
  if {[string match {*\[*} $token]} {
    return [list $token]
  }
  if {![dict exists $buses $token]} {
    error "pins: no port matches $token"
  }
  set names {}
  foreach bit [lsort -integer -index 0 [dict get $buses $token]] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Snap a coordinate to the nearest track of a layer
proc snap {layer axis position} {
  global block
  set grid [$block findTrackGrid $layer]
  set lines [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set first [lindex $lines 0]
  set step [expr {[lindex $lines 1] - $first}]
  set index [expr {round(([ord::microns_to_dbu $position] - $first) / double($step))}]
  set index [expr {max(0, min($index, [llength $lines] - 1))}]
  return [ord::dbu_to_microns [lindex $lines $index]]
}

# Read the pin order
set order_file [file join [file dirname [info script]] pin_order.txt]
set handle [open $order_file]
set rows {}
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend rows $line
}
close $handle

# Place each row of the file along its edge
# Pins alternate between the two routing layers of their direction, which
# doubles the room for each on the crowded west and east edges.
set edge_layers {west {M4 M6} east {M4 M6} south {M5 M7} north {M5 M7}}
set placed {}
set used {}
foreach row $rows {
  set edge [lindex $row 0]
  set from [lindex $row 1]
  set to [lindex $row 2]
  set names {}
  foreach token [lrange $row 3 end] {
    lappend names {*}[expand $token]
  }
  set vertical_edge [expr {$edge eq "west" || $edge eq "east"}]
  set length [expr {$vertical_edge ? $die_height : $die_width}]
  set start [expr {$from * $length}]
  set step [expr {($to - $from) * $length / [llength $names]}]
  set layers [dict get $edge_layers $edge]

  set k 0
  foreach name $names {
    if {[dict exists $placed $name]} {
      error "pins: $name is listed twice"
    }
    set layer_name [lindex $layers [expr {$k % 2}]]
    set layer [$tech findLayer $layer_name]
    set along [expr {$start + ($k + 0.5) * $step}]
    set width [ord::dbu_to_microns [$layer getWidth]]
    if {$vertical_edge} {
      set y [snap $layer y $along]
      set x [expr {$edge eq "west" ? 0.0 : $die_width}]
      set size [list 0.3 $width]
      set key "$layer_name y $y"
    } else {
      set x [snap $layer x $along]
      set y [expr {$edge eq "south" ? 0.0 : $die_height}]
      set size [list $width 0.3]
      set key "$layer_name $edge $x"
    }
    if {[dict exists $used "$edge $key"]} {
      error "pins: $name and [dict get $used "$edge $key"] fall on one track"
    }
    dict set used "$edge $key" $name
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] \
      -pin_size $size -force_to_die_boundary -placed_status
    dict set placed $name $edge
    incr k
  }
  note [format "pins: %4d on the %s edge from %.1f to %.1f um (%s)" [llength $names] $edge \
    $start [expr {$start + $step * [llength $names]}] [lindex $row 3]]
}

# Every port must be in the order file
set missing {}
foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "pins: [llength $missing] ports missing from pin_order.txt: [lrange $missing 0 9]"
}

write_db $build/pins.odb
note "pins written, [dict size $placed] ports"
