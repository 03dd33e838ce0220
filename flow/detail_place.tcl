# Detailed placement

source [file join [file dirname [info script]] load.tcl]
load_design $build/scan_stitch.odb

# Repair slew, capacitance and fanout
# Case analysis holds scan_en and test_mode constant, and repair_design leaves
# constant nets alone, so it is lifted here to get the scan enable buffered.
foreach port {scan_en test_mode} {
  catch {unset_case_analysis [get_ports $port]}
}
estimate_parasitics -placement
repair_design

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
