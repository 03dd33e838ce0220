# Storage clock gating ahead of synthesis

yosys -import

set root [file normalize [file join [file dirname [info script]] ..]]
set out $::env(GATED_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the cells that the RTL instantiates
read_liberty -lib [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0]
read_liberty -lib [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib] 0]
read_liberty -lib $::env(AO_RVT_LIB)
foreach macro {fakeram_256x128 fakeram7_64x256} {
    read_liberty -lib $platform/lib/NLDM/$macro.lib
}

# Read the RTL in the order that design.json gives
set design [open $root/design.json]
set files [regexp -all -inline {"rtl/[^"]+\.v"} [read $design]]
close $design
foreach file $files {
    read_verilog -sv [file join $root [string trim $file \"]]
}
hierarchy -check -top plainsong_hdm

# Elaborate and flatten
synth -flatten -top plainsong_hdm

# Gate the clock of every storage row
# ASAP7 has no enable flop, so each enabled bit would otherwise cost a flop
# and a two-cell mux. The inferred gates sit below the regional gates, and
# their test enable is tied to test_mode so that shift opens them.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4
select -write $out.gates.txt t:ICGx1_ASAP7_75t_L
set gate_list [open $out.gates.txt]
set gates [split [string trim [read $gate_list]] "\n"]
close $gate_list
yosys cd plainsong_hdm
foreach gate $gates {
    yosys connect -port [lindex [split [string trim $gate] /] end] SE test_mode
}
yosys cd
puts "clock_gating: [llength $gates] storage gates"

# Write the gated design for synthesis
opt_clean -purge
write_verilog -noattr $out
