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

# Read the constraints again once parasitics are in place
# The port budgets count from the register whose clock arrival lies nearest
# the mean when the constraints are read (at_mean_arrival), and load_design
# reads them before any parasitics. On run 18's repaired database the register
# chosen that way reached 19 ps later at FF than the one chosen with the
# placement parasitics, so the hold repair saw every input port 19 ps further
# from a miss than sign-off, which reads the constraints after its extraction.
# Reading the file again replaces the port budgets and their reference; the
# caller estimates the parasitics again after it.
proc read_constraints_again {sdc} {
  if {[array exists ::clock_arrival::chosen]} {
    array unset ::clock_arrival::chosen
  }
  read_sdc $sdc
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      set fields [split $key ,]
      note "port budgets of [lindex $fields 0] count from [join [lrange $fields 1 end] ,]"
    }
  }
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
