# Scan flop swap

source [file join [file dirname [info script]] load.tcl]
load_design $build/pdn.odb

# Swap by odb, since scan_replace fails on this kit. Each DFFHQNxN becomes
# the SDFHxN of the same Vt, which also has only QN, so the function and the
# output polarity are kept. Synchronizer stages stay plain flops.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}

proc synchronizer_stage {name} {
  return [regexp {u_reset_sync|(^|\.)stage[12]([^0-9]|$)} $name]
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(.*)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[synchronizer_stage $name]} {
    lappend kept $name
    continue
  }

  # Record the connections
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFH${drive}_ASAP7_75t_$vt for $name"
  }

  # Replace the flop under the same name
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

note "scan_swap: $swapped flops swapped to SDFH, [llength $kept] synchronizer flops kept"
foreach name $kept {
  puts "  kept $name"
}

# Check that no plain rising-edge flop is left outside the synchronizers
set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] \
      && ![string match ICG* [$master getName]] \
      && ![synchronizer_stage [$inst getName]]} {
    puts "  not swapped: [$inst getName] ([$master getName])"
    incr left
  }
}
if {$left > 0} {
  error "scan_swap: $left sequential cells are neither scan flops nor synchronizer stages"
}

global_connect
write_db $build/scan_swap.odb
note "scan_swap written"
