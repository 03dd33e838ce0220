# Detailed placement

source [file join [file dirname [info script]] load.tcl]
load_design $build/scan_stitch.odb

# Repair slew, capacitance and fanout
# Case analysis holds scan_en and test_mode constant, and repair_design leaves
# constant nets alone, so it is lifted here to get the scan enable buffered.
foreach port {scan_en test_mode} {
  catch {unset_case_analysis [get_ports $port]}
}
# Give every tied input its own tie cell near it
# Synthesis leaves one tie cell for each constant, with hundreds of loads.
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    dict set tie_masters $master 1
  }
}
foreach master [dict keys $tie_masters] {
  set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
  note "detail_place: repair_tie_fanout $master/$port"
  repair_tie_fanout -separation 2 $master/$port
}

# Buffer every input port
# Each switching port needs a buffer of its own at the pin. The clock ports are
# left out by buffer_ports.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R

estimate_parasitics -placement
repair_design

# Repair setup on the worst fifth of the failing endpoints
# ABC maps without wires and builds fanout chains of BUFx2 and weak drivers
# on paths that it takes to be fast, which placement then makes 300 to 600 ps
# too slow. Sizing, buffering and unbuffering here took the placed WNS from
# -874 to -244 ps in seven minutes.
repair_timing -setup -skip_last_gasp -repair_tns 20

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Count the placed cells
set counts [count_cells]
note "detail_place: [dict get $counts cells] cells ([dict get $counts flops] sequential), [dict get $counts taps] taps, [dict get $counts macros] macros"

write_db $build/detail_place.odb
write_def $build/detail_place.def
note "detailed placement written"
