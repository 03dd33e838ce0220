# Floorplan

source [file join [file dirname [info script]] load.tcl]

# Read the synthesized netlist
foreach lef $lefs {
  read_lef $lef
}
read_libraries slow
read_verilog $build/synth/plainsong_hdm.v
link_design plainsong_hdm
read_sdc $::env(SDC_FILE)

# Measure cell and macro area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
set unit_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[$master isSequential]} {
      incr flop_count
      set unit [lindex [split [$inst getName] .] 0]
      dict incr unit_flops [expr {[string match u_* $unit] ? $unit : "top"}]
    }
  }
}
note [format "synthesis: %d cells (%d sequential), cell area %.0f um2, macro area %.0f um2" \
  $cell_count $flop_count $cell_area $macro_area]
dict for {unit count} [lsort -stride 2 $unit_flops] {
  puts [format "  %-28s %6d sequential cells" $unit $count]
}

# Size the core for 53% utilization at 2:1
# The height is rounded to 2.16 um, which is eight rows and a whole number of
# M4 and M5 track pitches, so macros and pins stay on track.
set utilization 0.53
set grid 2.16
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {sqrt($core_area / 2.0)}]
note [format "core: (%.0f + %.0f) / %.2f = %.0f um2, so %.1f x %.1f um at 2:1" \
  $cell_area $macro_area $utilization $core_area [expr {2 * $height}] $height]

# Keep room for a park-buffer macro, a snoop-filter macro and a band of rows
# above them
set db [ord::get_db]
set pb_height [ord::dbu_to_microns [[$db findMaster fakeram7_64x256] getHeight]]
set sf_height [ord::dbu_to_microns [[$db findMaster fakeram_256x128] getHeight]]
set stack_height [expr {$pb_height + $sf_height + $grid}]
set height [expr {round($height / $grid) * $grid}]
if {$height < $stack_height} {
  note [format "core: height raised from %.1f to %.1f um to stack the macro columns" \
    $height $stack_height]
  set height [expr {ceil($stack_height / $grid) * $grid}]
}
set width [expr {2 * $height}]
set margin $grid
note [format "core: %.2f x %.2f um, utilization %.1f%%" $width $height \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# Create rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $platform/openRoad/make_tracks.tcl

write_db $build/floorplan.odb
note "floorplan written"
