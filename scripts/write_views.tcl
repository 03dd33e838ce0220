# Hand-off views

proc note {text} {
  puts "write_views: $text"
}

proc fail {text} {
  puts "write_views: ERROR $text"
  exit 2
}

# Read the settings
foreach name {VIEW DB OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set view $::env(VIEW)
set database $::env(DB)
set output $::env(OUT)
if {![file readable $database]} {
  fail "cannot read $database"
}
note "$view from $database"
read_db $database
set block [ord::get_db_block]
file mkdir [file dirname $output]

switch -- $view {
  lef {
    write_abstract_lef $output
  }
  netlist {
    write_verilog $output
  }
  spef {
    # The kit has one set of extraction rules, so every corner gets the same RC
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $output
  }
  liberty {
    set corner $::env(CORNER)
    source [file join [file dirname [info script]] corner_liberty.tcl]
    if {[catch {read_corner_liberty $block $corner} flavours]} {
      fail $flavours
    }

    # Drop the port drivers while reading the constraints
    # write_timing_model adds the clock port's driving cell to every arc,
    # about 25 ps, which would hide hold misses at the chip level.
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell

    if {![info exists ::env(SPEF)] || ![file readable $::env(SPEF)]} {
      fail "no SPEF for the $corner model"
    }
    read_spef $::env(SPEF)
    write_timing_model -library_name plainsong_hdm_$corner -cell_name plainsong_hdm $output
  }
  default {
    fail "unknown view $view"
  }
}

if {![file exists $output] || [file size $output] == 0} {
  fail "$output was not written"
}
note "wrote $output"
exit 0
