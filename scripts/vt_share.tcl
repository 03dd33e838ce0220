# Threshold flavour share

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/route/final_metal.odb"}]
if {![file readable $database]} {
  puts "vt_share: ERROR cannot read $database"
  exit 2
}
puts "vt_share: reading $database"
read_db $database
set block [ord::get_db_block]

# Count placed standard cells by suffix
# Taps, fillers and decaps carry no logic and are left out of the share.
set counts {L 0 R 0 SL 0}
set physical 0
set unknown {}
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
    lappend unknown $name
    continue
  }
  dict incr counts $tag
}
if {[llength $unknown] > 0} {
  puts "vt_share: ERROR [llength $unknown] cells of no known flavour, first [lindex $unknown 0]"
  exit 2
}
if {[llength $unplaced] > 0} {
  puts "vt_share: ERROR [llength $unplaced] cells are not placed, first [lindex $unplaced 0]"
  exit 2
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "vt_share: ERROR no standard cell in $database"
  exit 2
}

# Print the table
puts [format "%-6s %8s %7s" flavour cells share]
foreach {tag label} {L LVT R RVT SL SLVT} {
  set count [dict get $counts $tag]
  puts [format "%-6s %8d %6.1f%%" $label $count [expr {100.0 * $count / $total}]]
}
puts [format "%-6s %8d" total $total]
puts "($physical taps, fillers and decaps not counted)"

# Judge the SLVT share
set limit 35.0
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "FAIL SLVT share %.1f%%, limit %.0f%%" $share $limit]
  exit 1
}
puts [format "PASS SLVT share %.1f%%, limit %.0f%%" $share $limit]
exit 0
