# bvh_top clock trees: the core_clk trunk and spine tree, register trees below, ctrl_clk delayed to match

set here [file dirname [info script]]
source $here/config.tcl
source flow/common/load.tcl
source flow/common/clock.tcl
source $here/clock_tree.tcl

load_stage 3_2_place
read_views
read_constraints $sdc_file $free_ports 1
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# Columns
# The partitions stand in pairs across the spine, and each pair shares the
# x of its clock pins. A column reaches sideways to the middle of the
# channel next to it.
set column_pins [dict create]
set column_edges [dict create]
set north_y {}
set south_y {}
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm core_clk]
    lassign [$pin getAvgXY] found x y
    dict lappend column_pins $x $pin
    dict lappend column_edges $x [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    if {$y > $die_middle} {
        lappend north_y $y
    } else {
        lappend south_y $y
    }
}
set column_x [lsort -integer [dict keys $column_pins]]
if {[llength $column_x] != 4} {
    error "expected four partition columns, found [llength $column_x]"
}
set spine_y [expr {([tcl::mathfunc::max {*}$south_y] + [tcl::mathfunc::min {*}$north_y]) / 2}]
set bounds [list [tcl::mathfunc::min {*}[dict get $column_edges [lindex $column_x 0]]]]
foreach left [lrange $column_x 0 end-1] right [lrange $column_x 1 end] {
    set gap_west [tcl::mathfunc::max {*}[dict get $column_edges $left]]
    set gap_east [tcl::mathfunc::min {*}[dict get $column_edges $right]]
    lappend bounds [expr {($gap_west + $gap_east) / 2}]
}
set core [$block getCoreArea]
set west_x [expr {([$core xMin] + [lindex $bounds 0]) / 2}]

# Sinks by column
# Column 0 is the west column, then the partition pairs west to east.
# Registers beyond the last pair join it, since the east column holds no
# ungated flop and its gated ones hang on gates in the last pair's column.
set port_net [[$block findBTerm core_clk] getNet]
set flops [dict create]
set gates [dict create]
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set column 0
    foreach bound $bounds {
        if {[lindex [$inst getLocation] 0] >= $bound} {
            incr column
        }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict lappend gates $column $iterm
    } else {
        dict lappend flops $column $iterm
    }
}

# Trunk
# North through the west column and east along the middle of the spine to
# the point halfway between the outer columns, buffered evenly.
set trunk_x [expr {[$core xMin] + [ord::microns_to_dbu $trunk_inset]}]
set start_y [expr {[$core yMin] + [ord::microns_to_dbu $trunk_inset]}]
set root_x [expr {([lindex $column_x 0] + [lindex $column_x end]) / 2}]
set start [clock_buffer $trunk_buffer clock_trunk_start $port_net $trunk_x $start_y]
set points [path_points [list [list $trunk_x $start_y] [list $trunk_x $spine_y] [list $root_x $spine_y]] \
    [ord::microns_to_dbu $trunk_step]]
set trunk_nets [clock_run $trunk_buffer clock_trunk $start $points]
set root [lindex $trunk_nets end]
set tree_nets [concat [list $start] $trunk_nets]

# Spine tree
# The root feeds one branch point between each pair of columns, and each
# branch point the taps of its two columns. Every tap drives the clock pins
# of its north and south partitions.
set taps {}
foreach pair {{0 1} {2 3}} {
    set west [lindex $column_x [lindex $pair 0]]
    set east [lindex $column_x [lindex $pair 1]]
    set branch [clock_buffer $trunk_buffer clock_branch_[lindex $pair 0] $root [expr {($west + $east) / 2}] $spine_y]
    lappend tree_nets $branch
    foreach x [list $west $east] {
        set column [expr {[lsearch $column_x $x] + 1}]
        set tap [clock_buffer $trunk_buffer clock_tap_$column $branch $x $spine_y]
        foreach pin [dict get $column_pins $x] {
            $pin connect $tap
        }
        lappend tree_nets $tap
        dict set taps $column [list $tap $x]
    }
}

# The west column hangs on the first column's tap, so that the two share
# their clock path that far and the derates between them stay small. Its
# tap buffer stands beside that tap and drives the wire west, which keeps
# the load of the first column's tap close to the others'.
lassign [dict get $taps 1] first_tap first_x
set west_tap [clock_buffer $trunk_buffer clock_tap_0 $first_tap $first_x $spine_y]
lappend tree_nets $west_tap
dict set taps 0 [list $west_tap $west_x]

# ctrl_clk trunk
# ctrl_clk takes core_clk's own path to the register block, with the same
# buffers at the same steps, up the west column, along the spine to the
# middle and back west, a few um beside core_clk's wires. Its latency then
# scales with core_clk's from corner to corner. Matched by a chain of small
# delay buffers alone, it met core_clk at SS only and arrived about 160 ps
# early at FF (hold -30.0 ps, top-signoff-3).
set ctrl_net [[$block findBTerm ctrl_clk] getNet]
set ctrl_sinks {}
foreach iterm [$ctrl_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend ctrl_sinks $iterm
        $iterm disconnect
    }
}
set offset [ord::microns_to_dbu $ctrl_trunk_offset]
set ctrl_x [expr {$trunk_x + $offset}]
set ctrl_y [expr {$spine_y - $offset}]
set ctrl_start [clock_buffer $trunk_buffer ctrl_trunk_start $ctrl_net $ctrl_x $start_y]
set points [path_points [list [list $ctrl_x $start_y] [list $ctrl_x $ctrl_y] [list $root_x $ctrl_y]] \
    [ord::microns_to_dbu $trunk_step]]
set ctrl_nets [concat [list $ctrl_start] [clock_run $trunk_buffer ctrl_trunk $ctrl_start $points]]
set net [lindex $ctrl_nets end]
set net [clock_buffer $trunk_buffer ctrl_branch $net [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] $ctrl_y]
lappend ctrl_nets $net
set net [clock_buffer $trunk_buffer ctrl_tap $net $first_x $ctrl_y]
lappend ctrl_nets $net
set net [clock_buffer $trunk_buffer ctrl_tap_west $net $first_x $ctrl_y]
lappend ctrl_nets $net
set ctrl_root [clock_buffer $clock_root_buffer ctrl_registers $net $west_x $ctrl_y]
foreach iterm $ctrl_sinks {
    $iterm connect $ctrl_root
}
set tree_nets [concat $tree_nets $ctrl_nets]
puts "ctrl_clk trunk: [llength $ctrl_nets] buffers for [llength $ctrl_sinks] sinks"

# Trunk and spine tree nets at twice the width and spacing on the clock
# layers. The rule names every routing layer, the others at their defaults.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] == 0} {
        continue
    }
    set factor [expr {[$layer getName] in {M4 M5 M6 M7} ? 2 : 1}]
    lappend widths [$layer getName] [ord::dbu_to_microns [expr {$factor * [$layer getWidth]}]]
    lappend spacings [$layer getName] [ord::dbu_to_microns [expr {$factor * ([$layer getPitch] - [$layer getWidth])}]]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $tree_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Column roots
# Each tap feeds one root for its column's ungated flops and one for its
# clock gates. The register delay goes in ahead of these once the trees
# below them are built.
set register_roots {}
dict for {column tap} $taps {
    lassign $tap net x
    if {[dict exists $flops $column]} {
        set root_net [clock_buffer $clock_root_buffer clock_registers_$column $net $x $spine_y]
        foreach iterm [dict get $flops $column] {
            $iterm connect $root_net
        }
        lappend register_roots $column $root_net
    }
    if {[dict exists $gates $column]} {
        set root_net [clock_buffer $clock_gate_buffer clock_gates_$column $net $x $spine_y]
        foreach iterm [dict get $gates $column] {
            $iterm connect $root_net
        }
    }
}
global_connect
puts "clock trunk: [llength $tree_nets] buffers, columns at [lmap x [concat [list $west_x] $column_x] {format %.1f [ord::dbu_to_microns $x]}] um"

# Clock gates, one size up from synthesis
foreach inst [cells_of_master ICG*] {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_master]
}

# Register trees
# The builder works on the listed nets only, so that it leaves the trunk and
# spine tree as built. Every gated net is listed as well, or it would get no
# tree. Names with escaped brackets would come out braced in a Tcl list,
# which the builder does not take, so the list goes in as one plain string.
set build_nets [list [$ctrl_root getName]]
foreach {column net} $register_roots {
    lappend build_nets [$net getName]
}
foreach inst [cells_of_master ICG*] {
    lappend build_nets [[[$inst findITerm GCLK] getNet] getName]
}
clock_tree_synthesis \
    -clk_nets [join $build_nets " "] \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -dont_use_dummy_load \
    -repair_clock_nets
detailed_placement

# Wide clusters
# Some of the builder's clusters stretch along a merge stop's output
# register, up to 150 um, and after routing the clock slew at their far
# flops reached 193 ps at TT against 60 (top-signoff-1). Each builder
# buffer whose sinks spread wider than the limit gets a copy per group,
# leaves first, so that the level above sees the copies as sinks too.
set builder {}
foreach inst [cells_of_master BUF*] {
    if {[string match clkbuf* [$inst getName]]} {
        lappend builder [$inst getName]
    }
}
set builder [lsort -decreasing $builder]
set copies 0
foreach name $builder {
    incr copies [split_clock_driver [$block findInst $name] Y $clock_leaf_split_span clock_split]
}
puts "clock clusters: $copies copies for [llength $builder] builder buffers"
puts "leaf registers: [leaf_registers] moved off upper tree nets"
global_connect
detailed_placement
set_propagated_clock [all_clocks]
scan_reorder $scan_in_port scan_chain_%d_out_buffer $scan_chains $scan_first_chain
estimate_parasitics -placement
report_clock_arrivals $build_dir/reports/4_cts.arrivals_built.rpt

# Register delay
# The top's registers should meet the partitions' registers, which sit the
# latency inside a partition after its clock pin. Each column's ungated
# flops get delay ahead of their root. Its clock gates share, ahead of the
# gate root, the buffers that all of them lack, and each takes the rest at
# its own clock pin, since the gated trees differ in depth.
set pin_arrivals {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend pin_arrivals [get_property [get_pins [$inst getName]/core_clk] arrival_max_rise]
    }
}

# Latency inside a partition, the mean of the earliest and latest register
# in the SS view that the timer reads, since the trees are built for SS
if {![info exists ::env(EXTRA_LIBS_SS)]} {
    error "no partition timing view for SS"
}
set partition_view [lindex $::env(EXTRA_LIBS_SS) 0]
lassign [view_clock_latency $partition_view core_clk] partition_latency_min partition_latency_max
set partition_clock_latency [expr {($partition_latency_min + $partition_latency_max) / 2.0}]
puts [format "partition clock latency: %.1f ps (%.1f to %.1f ps, %s)" $partition_clock_latency \
    $partition_latency_min $partition_latency_max [file tail $partition_view]]
set register_target [expr {[mean_of $pin_arrivals] + $partition_clock_latency}]
set groups {}
foreach inst [lsort [lmap inst [$block getInsts] {$inst getName}]] {
    if {[string match clock_registers_* $inst]} {
        set root [$block findInst $inst]
        set input [$root findITerm A]
        lappend groups [list "" [list [list $input [[$root findITerm Y] getNet]]]]
    } elseif {[string match clock_gates_* $inst]} {
        set root [$block findInst $inst]
        set roots {}
        foreach iterm [clock_sinks [[$root findITerm Y] getNet]] {
            lappend roots [list $iterm [[[$iterm getInst] findITerm GCLK] getNet]]
        }
        lappend groups [list [$root findITerm A] $roots]
    }
}
set added 0
for {set pass 0} {$pass < 3} {incr pass} {
    set count [delay_roots $groups $register_target $clock_delay_buffer $clock_delay_step]
    incr added $count
    puts [format "register delay: pass %d, target %.1f ps, %d buffers" $pass $register_target $count]
    if {$count == 0} {
        break
    }
}
puts "register delay: $added buffers"

# A root left far off would hand its skew to hold repair. Delay only moves
# a root later, so a gated root whose own tree is deeper than the target
# allows stays late, and gets the wider late tolerance.
set offsets [root_offsets $groups $register_target]
set worst [tcl::mathfunc::max {*}[lmap item $offsets {expr {abs([lindex $item 1])}}]]
puts [format "register delay: roots within %.1f ps of the target" $worst]
set off {}
foreach item $offsets {
    set offset [lindex $item 1]
    if {$offset < -$register_tolerance || $offset > $register_late_tolerance} {
        lappend off $item
    }
}
if {[llength $off]} {
    error "register roots more than $register_tolerance ps early or $register_late_tolerance ps late: $off"
}

# ctrl_clk delay
# The register delay and the deeper core_clk tree of the west column leave
# ctrl_clk a few buffers short at the register block. It gets them at its
# root until its latency there is within a buffer of core_clk's.
proc mean_arrival {clock} {
    global ctrl_meeting_units
    set values {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set unit [lindex [split [get_full_name $pin] /] 0]
        if {$unit in $ctrl_meeting_units} {
            lappend values [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $values]} {
        error "no registers of $clock in $ctrl_meeting_units"
    }
    return [mean_of $values]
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
# By now only a few leaves are a whole buffer short of the median. A
# partition's clock pin counts with the latency inside it.
balance_leaves $clock_delay_buffer $clock_delay_step $clock_balance_percentile 3 $partition_clock_latency

# Skew between top and partition registers
# A partition's registers sit between the least and greatest latency of its
# view after its clock pin.
set top_arrivals {}
set partition_earliest {}
set partition_latest {}
set partition_means {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend partition_earliest [expr {$arrival + $partition_latency_min}]
        lappend partition_latest [expr {$arrival + $partition_latency_max}]
        lappend partition_means [expr {$arrival + $partition_clock_latency}]
    } else {
        lappend top_arrivals $arrival
    }
}
set all_earliest [concat $top_arrivals $partition_earliest]
set all_latest [concat $top_arrivals $partition_latest]
set channel [open $build_dir/reports/4_cts.register_skew.rpt w]
puts $channel [format "%-20s %6s %8s %8s %8s" registers pins least mean greatest]
puts $channel [format "%-20s %6d %8.1f %8.1f %8.1f" top [llength $top_arrivals] \
    [tcl::mathfunc::min {*}$top_arrivals] [mean_of $top_arrivals] [tcl::mathfunc::max {*}$top_arrivals]]
puts $channel [format "%-20s %6d %8.1f %8.1f %8.1f" partitions [llength $partition_means] \
    [tcl::mathfunc::min {*}$partition_earliest] [mean_of $partition_means] [tcl::mathfunc::max {*}$partition_latest]]
puts $channel [format "top to partition mean %.1f ps, skew across both %.1f ps" \
    [expr {[mean_of $top_arrivals] - [mean_of $partition_means]}] \
    [expr {[tcl::mathfunc::max {*}$all_latest] - [tcl::mathfunc::min {*}$all_earliest]}]]
close $channel
puts [format "register skew: top mean %.1f ps, partition mean %.1f ps, skew across both %.1f ps" \
    [mean_of $top_arrivals] [mean_of $partition_means] \
    [expr {[tcl::mathfunc::max {*}$all_latest] - [tcl::mathfunc::min {*}$all_earliest]}]]

# Clock buffers by kind
set kinds {spine {clock_trunk* clock_branch* clock_tap*} roots {clock_registers* clock_gates*}
    builder {clkbuf* wire* clock_split*} register_delay clock_trim* ctrl_trunk {ctrl_trunk* ctrl_branch ctrl_tap*}
    ctrl_delay ctrl_clk_delay* leaf_delay clock_delay*}
set counts {}
foreach {kind patterns} $kinds {
    set count 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                incr count
                break
            }
        }
    }
    lappend counts "$kind $count"
}
puts "clock buffers: [join $counts {, }]"

report_clock_tree $build_dir/reports/4_cts.clock.rpt
report_clock_arrivals $build_dir/reports/4_cts.arrivals.rpt
save_stage 4_1_tree

# Repair on the built trees
# Port budgets count from the mean arrival at the registers, which is only
# final now, so the SDC is read again.
set ::clock_tree_built 1
read_constraints $sdc_file $free_ports 1
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_tree $build_dir/reports/4_cts.clock_repaired.rpt
report_clock_arrivals $build_dir/reports/4_cts.arrivals_repaired.rpt
report_stage 4_cts
save_stage 4_cts
