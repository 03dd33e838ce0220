# Plainsong-HDM functional mode

# Functional select
# test_mode and scan_en are held low in functional use. Each root mux then
# passes its own clock, every clock gate follows its enable, and every scan
# flop takes its D input. No generated clock is needed on the mux outputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Clocks
# scan_clk gets no clock in this mode. The root muxes deselect it, and the
# OpenROAD clock tree builder crashes on a clock that reaches only a
# deselected mux input.
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name hclk -period 4000 [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [all_clocks]

source [file join [file dirname [info script]] common.tcl]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# Link layer, west edge
set outside [at_mean_arrival clk_core]
set link_inputs [get_ports -filter "direction == input" {m2s_* s2m_*}]
set link_outputs [get_ports -filter "direction == output" {m2s_* s2m_*}]
set_input_delay {*}$outside -max 400 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 400 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Subchannel and write-data ports, east edge
set memory_inputs [get_ports -filter "direction == input" mem*]
set memory_outputs [get_ports -filter "direction == output" mem*]
set_input_delay {*}$outside -max 550 $memory_inputs
set_input_delay {*}$outside -min 0 $memory_inputs
set_output_delay {*}$outside -max 550 $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs

# AHB-Lite, south edge
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$outside -max 1800 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1800 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# Scan ports
# scan_in reaches only the scan inputs of the chain heads, which scan_en low
# deselects, so its value never matters in this mode and it is held at 0 for
# timing. scan_out is 0 while test_mode is low and needs no delay.
set_case_analysis 0 [get_ports scan_in*]

# Register handshake, hclk to clk_core
# u_ahb launches write, word and wdata no later than req and holds them until
# ack returns, and req passes a two-flop synchronizer in u_regs. Besides this
# handshake, only the scan chain crosses from hclk to clk_core, through its
# lockup latch, and scan_en holds that path unused in this mode. The bound is
# therefore set between the two clocks. Synthesis names some u_ahb flops after
# the u_regs wires that they drive, so a bound by cell name would miss them.
# Every path is bounded to one clk_core period, so the held data has settled a
# full period before the synchronized req can use it. Hold has no meaning
# between the two unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# Register handshake, clk_core to hclk
# u_regs launches rdata and error with ack and holds them until it takes the
# next request, through a core reset too, and ack passes a two-flop
# synchronizer in u_ahb. This is the only
# path from clk_core to hclk, so the same bound applies between the clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
