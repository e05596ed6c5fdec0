# bvh_partition constraints, functional mode (times in ps, loads in fF)

if {![info exists bvh_mode]} {
    set bvh_mode func
}
set shift [expr {$bvh_mode eq "shift"}]

# Clock
set period [expr {$shift ? 10000 : 1250}]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories come with a typical view only, so they get twice the derate.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Test mode
# scan_en and test_mode hold still within a mode, low in func and high in
# shift. They are plain buffered nets from the top, never registered.
set_case_analysis $shift [get_ports scan_en]
set_case_analysis $shift [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Every port meets a register in the spine, which gets 60% of the period.
# Counted from the mean clock arrival at our own registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget [expr {0.6 * $period}]

# Deal input
set leaf_in [get_ports leaf_*]
set_input_delay {*}$outside -max $budget $leaf_in
set_input_delay {*}$outside -min 0 $leaf_in

# Climber ring
set ring_in [get_ports -filter "direction == input" ring_*]
set ring_out [get_ports -filter "direction == output" ring_*]
set_input_delay {*}$outside -max $budget $ring_in
set_input_delay {*}$outside -min 0 $ring_in
set_output_delay {*}$outside -max $budget $ring_out
set_output_delay {*}$outside -min 0 $ring_out

# Node records
set node_in [get_ports -filter "direction == input" node_*]
set node_out [get_ports -filter "direction == output" node_*]
set_input_delay {*}$outside -max $budget $node_in
set_input_delay {*}$outside -min 0 $node_in
set_output_delay {*}$outside -max $budget $node_out
set_output_delay {*}$outside -min 0 $node_out

# Reset and segment number
# rst_n and segment_id are registered at the port.
set control_in [get_ports {rst_n segment_id[*]}]
set_input_delay {*}$outside -max $budget $control_in
set_input_delay {*}$outside -min 0 $control_in

# Test
set test_in [get_ports {scan_in[*] scan_en test_mode}]
set test_out [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $budget $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max $budget $test_out
set_output_delay {*}$outside -min 0 $test_out
