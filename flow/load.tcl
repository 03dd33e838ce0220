# Libraries and design loading

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set_thread_count 8

# Silence the kit Liberty warning about timing groups on output ports
source $platform/liberty_suppressions.tcl

# Kit views
set vt_tags {L R SL}
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach tag $vt_tags {
  lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef

proc liberty_files {corner} {
  global platform vt_tags
  set process [dict get {slow SS fast FF} $corner]
  set dir $platform/lib/NLDM
  set files {}
  foreach tag $vt_tags {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $dir/asap7sc7p5t_${group}_${tag}VT_${process}_nldm_*.lib.gz]
    }
    lappend files {*}[glob $dir/asap7sc7p5t_SEQ_${tag}VT_${process}_nldm_*.lib]
  }
  # SRAM views exist only at typical
  lappend files $dir/fakeram_256x128.lib $dir/fakeram7_64x256.lib
  return $files
}

proc read_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [liberty_files $corner] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file [liberty_files [lindex $corners 0]] {
      read_liberty $file
    }
  }
}

proc load_design {db {corners slow}} {
  global platform
  read_libraries $corners
  read_db $db
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
}

# Count placed cells, leaving out taps and macros
proc count_cells {} {
  set counts {cells 0 flops 0 taps 0 macros 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr counts macros
    } elseif {[string match TAPCELL* [$master getName]]} {
      dict incr counts taps
    } else {
      dict incr counts cells
      if {[$master isSequential]} {
        dict incr counts flops
      }
    }
  }
  return $counts
}

# Report progress with a time stamp
proc note {text} {
  puts "\[[clock format [clock seconds] -format %H:%M:%S]\] $text"
}
