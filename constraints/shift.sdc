# Plainsong-HDM scan shift mode

# Shift select
# test_mode turns both root muxes to scan_clk and opens every clock gate, and
# scan_en selects the scan input of every flop. Both trees then run on
# scan_clk alone, so no generated clock is needed on the mux outputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Clocks
# clk_core and hclk get no clock here because the root muxes deselect them.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

source [file join [file dirname [info script]] common.tcl]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan chains
# The test controller drives scan_in and strobes scan_out on its own copy of
# scan_clk. Each side gets 3 ns of the 10 ns cycle, which leaves the chain
# ends 3.7 ns after the setup uncertainty for the wire across the die and the
# lockup latches.
set_input_delay {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports
# Every flop runs on scan_clk in this mode, so the functional ports keep their
# budgets but count them from scan_clk.
set link_inputs [get_ports -filter "direction == input" {m2s_* s2m_*}]
set link_outputs [get_ports -filter "direction == output" {m2s_* s2m_*}]
set_input_delay {*}$outside -max 400 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 400 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

set memory_inputs [get_ports -filter "direction == input" mem*]
set memory_outputs [get_ports -filter "direction == output" mem*]
set_input_delay {*}$outside -max 550 $memory_inputs
set_input_delay {*}$outside -min 0 $memory_inputs
set_output_delay {*}$outside -max 550 $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs

set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$outside -max 1800 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1800 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs
