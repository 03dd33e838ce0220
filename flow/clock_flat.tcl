# Shallow clock trees below the regional gates, a trial (run 17)
# The tree builder's trees branch in two at their upper levels, so the
# egress region's latest sink sat six tree buffers below its gate. Here the
# loads of a net are split into clusters of nearly equal size (split_group in
# flow/cts.tcl), a buffer drives each cluster from its centre, and the
# buffers are clustered again until the net's driver has few enough loads.
# Leaves take at most flat_leaf_limit loads within flat_leaf_span, the levels
# above at most flat_upper_limit within flat_upper_span.

set flat_leaf_limit [expr {[info exists ::env(FLAT_LEAF)] ? $::env(FLAT_LEAF) : 16}]
set flat_leaf_span [expr {([info exists ::env(FLAT_LEAF_SPAN)] ? $::env(FLAT_LEAF_SPAN) : 40) * $dbu}]
set flat_upper_limit [expr {[info exists ::env(FLAT_UPPER)] ? $::env(FLAT_UPPER) : 12}]
set flat_upper_span [expr {([info exists ::env(FLAT_UPPER_SPAN)] ? $::env(FLAT_UPPER_SPAN) : 120) * $dbu}]
set flat_top_limit [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : 16}]
set flat_leaf_cell [expr {[info exists ::env(FLAT_LEAF_CELL)] ? $::env(FLAT_LEAF_CELL) : "BUFx12f_ASAP7_75t_L"}]
set flat_upper_cell [expr {[info exists ::env(FLAT_UPPER_CELL)] ? $::env(FLAT_UPPER_CELL) : "BUFx24_ASAP7_75t_L"}]
set flat_buffers 0

# Put a buffer in front of some loads of a net, at their centre
proc flat_buffer {net cell iterms} {
  set master [[ord::get_db] findMaster $cell]
  lassign [free_spot {*}[sink_centre $iterms]] x y
  set out [clock_buffer $master clkbuf_flat_[incr ::flat_buffers] $x $y $net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out
  }
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
}

proc flat_tree {net} {
  global flat_leaf_limit flat_leaf_span flat_upper_limit flat_upper_span flat_top_limit
  global flat_leaf_cell flat_upper_cell
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set level 0
  set before $::flat_buffers
  while {[llength $loads] > $flat_top_limit} {
    if {$level == 0} {
      set clusters [split_group $loads $flat_leaf_limit $flat_leaf_span 1]
      set cell $flat_leaf_cell
    } else {
      set clusters [split_group $loads $flat_upper_limit $flat_upper_span 1]
      set cell $flat_upper_cell
    }
    # A level that would not reduce the count ends the tree
    if {[llength $clusters] >= [llength $loads]} {
      break
    }
    set inputs {}
    foreach cluster $clusters {
      lappend inputs [flat_buffer $net $cell $cluster]
    }
    set loads $inputs
    incr level
  }
  note [format "cts: flat tree on %s, %d levels, %d buffers, %d loads on the root" \
    [$net getName] $level [expr {$::flat_buffers - $before}] [llength $loads]]
}
