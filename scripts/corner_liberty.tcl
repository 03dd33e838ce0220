# Liberty of one corner

# Read the kit and SRAM Liberty of one corner for the flavours in the block
# fakeram has a typical view only, so the same file serves every corner and
# the constraints derate it by 10%.
proc read_corner_liberty {block corner} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set library_dir $platform/lib/NLDM
  source $platform/liberty_suppressions.tcl

  set flavours {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set macros [$master getName] 1
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
      dict set flavours $tag 1
    }
  }

  set files {}
  set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  foreach tag [dict keys $flavours] {
    dict for {group date} $dates {
      set file $library_dir/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_${date}.lib
      if {$group ne "SEQ"} {
        append file .gz
      }
      lappend files $file
    }
  }
  foreach name [dict keys $macros] {
    lappend files $library_dir/$name.lib
  }

  foreach file $files {
    if {![file readable $file]} {
      error "missing Liberty $file"
    }
    read_liberty $file
  }
  return [dict keys $flavours]
}
