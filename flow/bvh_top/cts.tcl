# bvh_top clock trees: the core_clk trunk, the tree below it, ctrl_clk delayed to match

set here [file dirname [info script]]
source $here/config.tcl
source flow/common/load.tcl
source flow/common/clock.tcl

load_stage 3_2_place
read_views
read_constraints $sdc_file $free_ports 1
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]

proc bterm_center {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Trunk path
# From the core_clk pin at the southwest corner north through the west
# column to the middle of the spine, then east along the spine to the
# block's middle, where the balanced tree starts. The tree then reaches
# every column at the same latency.
lassign [bterm_center core_clk] port_x port_y
set south [[$block findInst u_partition_7] getBBox]
set north [[$block findInst u_partition_0] getBBox]
set spine_y [expr {([$south yMax] + [$north yMin]) / 2}]
set core [$block getCoreArea]
set trunk_x [expr {[$core xMin] + [ord::microns_to_dbu $trunk_inset]}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set step [ord::microns_to_dbu $trunk_step]

set points [list [list $trunk_x [expr {max($port_y, [$core yMin]) + [ord::microns_to_dbu $trunk_inset]}]]]
for {set y [expr {[lindex $points 0 1] + $step}]} {$y < $spine_y} {incr y $step} {
    lappend points [list $trunk_x $y]
}
lappend points [list $trunk_x $spine_y]
for {set x [expr {$trunk_x + $step}]} {$x < $middle_x} {incr x $step} {
    lappend points [list $x $spine_y]
}
lappend points [list $middle_x $spine_y]

# Trunk buffers
# Every load of the clock port moves to the last trunk net.
set port_net [[$block findBTerm core_clk] getNet]
set loads {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
foreach iterm $loads {
    $iterm disconnect
}
set previous $port_net
set trunk_nets {}
set index 0
foreach point $points {
    set buffer [odb::dbInst_create $block [$db findMaster $trunk_buffer] "clock_trunk_$index"]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "clock_trunk_net_$index"]
    $previous setSigType CLOCK
    [$buffer findITerm Y] connect $previous
    lassign $point x y
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    lappend trunk_nets $previous
    incr index
}
foreach iterm $loads {
    $iterm connect $previous
}
global_connect
puts "clock trunk: [llength $points] buffers, [llength $loads] loads at the spine middle"

# Clock gates, one size up from synthesis
foreach inst [cells_of_master ICG*] {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_master]
}

# Tree below the trunk
# The builder works on the listed nets only, so that it leaves the trunk as
# built. Every gated net is listed as well, or it would get no tree.
set tree_nets [list [$previous getName] [[[$block findBTerm ctrl_clk] getNet] getName]]
foreach inst [cells_of_master ICG*] {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
# Names with escaped brackets would come out braced in a Tcl list, which
# the tree builder does not take, so the list goes in as one plain string.
clock_tree_synthesis \
    -clk_nets [join $tree_nets " "] \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -dont_use_dummy_load \
    -repair_clock_nets
detailed_placement

# Port budgets count from the mean arrival at the registers, which the SDC
# finds only once the tree exists, so it is read again.
set ::clock_tree_built 1
read_constraints $sdc_file $free_ports 1
scan_reorder $scan_in_port scan_chain_%d_out_buffer $scan_chains $scan_first_chain
estimate_parasitics -placement
report_clock_tree $build_dir/reports/4_cts.clock_built.rpt

# ctrl_clk delay
# Both clocks meet at the register block, so ctrl_clk gets buffers at its
# root until its latency there is within a buffer of core_clk's.
proc mean_arrival {clock} {
    global ctrl_meeting_units
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set unit [lindex [split $name /] 0]
        if {$unit ni $ctrl_meeting_units} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {$count == 0} {
        error "no registers of $clock in $ctrl_meeting_units"
    }
    return [expr {$total / $count}]
}
# Each round inserts as many buffers as the gap needs at the step's delay,
# then measures again.
set added 0
for {set round 0} {$round < 3} {incr round} {
    set gap [expr {[mean_arrival core_clk] - [mean_arrival ctrl_clk]}]
    puts [format "ctrl_clk latency gap %.1f ps after %d delay buffers" $gap $added]
    set count [expr {int($gap / $ctrl_delay_step)}]
    if {$count < 1 || $added + $count > $ctrl_delay_limit} {
        break
    }
    insert_root_delay [[$block findBTerm ctrl_clk] getNet] $ctrl_delay_buffer $count ctrl_clk_delay
    incr added $count
    detailed_placement
    estimate_parasitics -placement
}

# Leaf balancing
# The builder delays the register tree to meet the partitions' own latency,
# but the top's gated branches still come out about 100 ps after its free
# flops. Every leaf, the partitions' clock pins included with the latency
# inside a partition, is brought to the same arrival.
balance_leaves $clock_delay_buffer $clock_delay_step $clock_balance_percentile 3 $partition_clock_latency

# Repair on the built trees
report_clock_tree $build_dir/reports/4_cts.clock.rpt
save_stage 4_1_tree
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_tree $build_dir/reports/4_cts.clock_repaired.rpt
report_stage 4_cts
save_stage 4_cts
