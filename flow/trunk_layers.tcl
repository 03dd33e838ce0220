# Trunk and spine on M6 and M7
#
# The global router has one layer range for every clock net above the leaves
# (M4 to M7, see global_route.tcl), so it put run 13's trunk and spine partly
# on M4 and M5, where their resistance is higher and their double-width,
# double-spacing rule does not apply. It has no range for one net. These
# procedures move the global routes of the trunk and spine nets after global
# routing: every horizontal run on M4 goes to M6 and every vertical run on M5
# to M7, in the same gcells, and each via between them and the pins becomes a
# stack through the layers in between. The detailed router then follows the
# moved guides, which it reads from the database.

# The nets that the trunk buffers and the spine driver drive
proc trunk_spine_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_core_(trunk_[0-9]+|spine)$} [$inst getName]]} {
      lappend nets [[output_iterm $inst] getNet]
    }
  }
  if {[llength $nets] < 2} {
    error "found [llength $nets] trunk and spine nets, expected the trunk and the spine"
  }
  return $nets
}

# Layer after the move, and the number of a layer
proc lifted_layer {name} {
  dict get {M1 M1 M2 M2 M3 M3 M4 M6 M5 M7 M6 M6 M7 M7 M8 M8 M9 M9} $name
}

proc layer_number {name} {
  if {![regexp {^M([0-9])$} $name -> number]} {
    error "unexpected routing layer $name"
  }
  return $number
}

# Move one net's guides
# A guide is a wire on one layer (its via layer is the same) or a via from its
# layer to the layer above. Returns the guide length per layer before and after,
# in database units.
proc lift_net_guides {net} {
  set tech [[ord::get_db] getTech]
  set guides {}
  set before {}
  set after {}
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set via [$guide getViaLayer]
    if {$via eq "NULL"} {
      error "[$net getName]: guide on $layer without a via layer"
    }
    set via [$via getName]
    set box [$guide getBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set term [$guide isConnectedToTerm]
    set low [lifted_layer $layer]
    if {$layer eq $via} {
      set length [expr {max([$box dx], [$box dy])}]
      dict incr before $layer $length
      dict incr after $low $length
      lappend guides [list $low $low $rect $term]
      continue
    }
    set high [lifted_layer $via]
    # A via from M5 to M6 becomes one from M6 to M7
    set first [expr {min([layer_number $low], [layer_number $high])}]
    set last [expr {max([layer_number $low], [layer_number $high])}]
    if {$last == $first} {
      error "[$net getName]: via guide from $layer to $via joins one layer after the move"
    }
    for {set number $first} {$number < $last} {incr number} {
      lappend guides [list M$number M[expr {$number + 1}] $rect [expr {$term && $number == $first}]]
    }
  }
  if {[llength $guides] == 0} {
    error "[$net getName] has no global route"
  }
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via rect term
    set made [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect {*}$rect] 0]
    if {$term} {
      $made setIsConnectedToTerm 1
    }
  }
  return [list $before $after]
}

# Move the global routes of the same nets in the router's own copy, so that
# the parasitics estimated from the global routes see the moved wires. The
# router writes every net's segments and reads them back with those of the
# named nets moved.
proc lift_route_segments {nets folder} {
  set names {}
  foreach net $nets {
    dict set names [$net getName] 1
  }
  set written [file join $folder global_route_segments.txt]
  set lifted [file join $folder global_route_segments_lifted.txt]
  write_global_route_segments $written
  set in [open $written]
  set out [open $lifted w]
  set keep 0
  set found 0
  while {[gets $in line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] == 1 && $line ne "(" && $line ne ")"} {
      set keep [dict exists $names $line]
      incr found $keep
      puts $out $line
    } elseif {!$keep || [llength $fields] != 6} {
      puts $out $line
    } else {
      lassign $fields x1 y1 layer1 x2 y2 layer2
      set low [lifted_layer $layer1]
      set high [lifted_layer $layer2]
      if {$layer1 eq $layer2} {
        puts $out "$x1 $y1 $low $x2 $y2 $high"
      } else {
        set first [layer_number $low]
        set last [layer_number $high]
        set step [expr {$last > $first ? 1 : -1}]
        for {set number $first} {$number != $last} {incr number $step} {
          puts $out "$x1 $y1 M$number $x2 $y2 M[expr {$number + $step}]"
        }
      }
    }
  }
  close $in
  close $out
  if {$found != [dict size $names]} {
    error "found $found of [dict size $names] trunk and spine nets in the global route segments"
  }
  read_global_route_segments $lifted
  file delete $written $lifted
}

# Move the trunk and spine and report their guide length per layer
proc lift_trunk_and_spine {folder} {
  set nets [trunk_spine_nets]
  lift_route_segments $nets $folder
  foreach net $nets {
    lassign [lift_net_guides $net] before after
    set text {}
    foreach {layer length} $before {
      append text [format " %s %.1f" $layer [expr {$length / 1000.0}]]
    }
    append text " um before, after:"
    foreach {layer length} $after {
      append text [format " %s %.1f" $layer [expr {$length / 1000.0}]]
    }
    note "trunk layers: [$net getName]$text um"
  }
}
