# Plainsong-HDM constraints for both modes

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock slew
# The kit's clock-pin limit is 60 ps at the typical corner. Clock buffers
# switch about 1.45 times slower at SS than at TT, so 70 ps at SS, where the
# tree is repaired, leaves typical near 50 ps with room for the wire's share.
set_max_transition -clock_path 70 [all_clocks]

# Drive and load on every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derate
# The SRAM Liberty has a typical view only, so its arcs get 10% each way at
# every corner in place of the 5% above.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Reset pins
# rst_core_n and hresetn reach only their reset synchronizers, which assert at
# once and release two clock edges later. They get no input delay. The wire to
# each synchronizer is bounded to one clk_core period instead, and removal is
# not checked because the synchronizer releases on its own clock.
# rst_core_n also clears u_reset_sync_core_to_hclk, which carries the core
# reset state into hclk, so that synchronizer is named too.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n] \
    -to [get_cells {u_reset_sync_core.* u_reset_sync_core_to_hclk.*}]
set_false_path -hold -from [get_ports rst_core_n]

# hresetn reaches u_reset_sync_hclk alone and gets the same bound
set_max_delay 1000 -ignore_clock_latency -from [get_ports hresetn] \
    -to [get_cells u_reset_sync_hclk.*]
set_false_path -hold -from [get_ports hresetn]
