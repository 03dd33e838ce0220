# Decoder stage delays

set out $::env(OUT)
set budget $::env(BUDGET)
foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty $out/$group.lib
}
read_verilog $out/hdm_decoder.v
link_design hdm_decoder

# clock and derates
create_clock -name clk_core -period 1000 [get_ports clk]
set_clock_uncertainty 30 [get_clocks clk_core]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# The window registers are flops in the register file, so give them a
# clock-to-output delay. The other inputs start at 0 ps, and the arrival at a
# stage-1 flop is the logic left after the arbiter.
set_input_delay 0 -clock clk_core [get_ports {in_* rev_valid rev_dpa* rev_window* rst}]
set_input_delay 80 -clock clk_core [get_ports window_*]
set_output_delay 0 -clock clk_core [all_outputs]
set_input_transition 20 [delete_from_list [all_inputs] [get_ports clk]]
set_load 2 [all_outputs]

# group the flops by stage (synthesis names some after the outputs they drive)
set held [get_cells -regexp {(window.*_held|refresh|refresh1|divided1|base_mod3_1|scaled1|round_up1)[^a-z_].*}]
set stage1 [get_cells -regexp {(valid1|valid_d|hit1|first1|three1|k1|ig1|high1|high_quotient1|high_mod3_1|low1|dpa_d)[^a-z_].*}]
set stage2 [get_cells -regexp {(valid_q|hit_q|window_q|dpa_q)[^a-z_].*}]
set reverse1 [get_cells -regexp {(rev_valid1|rev_three1|granule_term1|position_term1|rev_base1|rev_ld1)[^a-z_].*}]
set reverse2 [get_cells -regexp {(rev_out_valid|rev_valid2|rev_hpa|rev_hpa2|rev_ld|rev_ld2|hpa_sum)[^a-z_0-9].*}]
set grouped [expr {[llength $held] + [llength $stage1] + [llength $stage2] + [llength $reverse1] + [llength $reverse2]}]
set registers [llength [all_registers]]
puts "stage flops: $registers in the netlist, $grouped grouped"
set failures 0
if {$grouped != $registers} {
    puts "stage flops: some flops belong to no stage"
    incr failures
}

# report the worst arrival of each stage against the budget
foreach {name from to} [list \
    "window terms (registers to held terms)" [get_ports window_*] $held \
    "stage 1 (in_hpa to stage 1)" [get_ports {in_* window_*}] $stage1 \
    "stage 1 (held terms to stage 1)" $held $stage1 \
    "stage 2 (stage 1 to dpa_q)" [concat $stage1 $held] $stage2 \
    "stage 2 (stage 1 to *_d outputs)" [concat $stage1 $held] [get_ports {valid_d hit_d window_d* dpa_d*}] \
    "reverse 1 (rev_dpa to reverse 1)" [get_ports {rev_* window_*}] $reverse1 \
    "reverse 2 (reverse 1 to rev_hpa)" $reverse1 $reverse2] {
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "stage $name: no path found"
        incr failures
        continue
    }
    set path [lindex $paths 0]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set slack [get_property $path slack]
    set verdict ok
    if {$arrival > $budget} {
        set verdict "over budget"
        incr failures
    }
    puts [format "stage %-40s arrival %6.1f ps  slack %6.1f ps  %s" $name $arrival $slack $verdict]
    report_checks -from $from -to $to -path_delay max -format full -digits 1
}

if {$failures == 0} {
    puts "PASS decoder timing: every stage within $budget ps"
} else {
    puts "FAIL decoder timing: $failures check(s) over $budget ps or not run"
}
