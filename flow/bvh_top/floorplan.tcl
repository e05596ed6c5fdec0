# bvh_top floorplan (openroad)

source [file join [file dirname [info script]] config.tcl]
source flow/common/load.tcl
read_views
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints $sdc_file $free_ports

# Tie cells
# Synthesis gives each unit one tie cell for all its constants, so a tie
# net can carry a dozen buffers (1.4 ns of slew on the idle scan_out ends).
# Every load gets its own tie cell instead.
foreach tie [list $tie_low $tie_high] {
    repair_tie_fanout [lindex [get_lib_pins */[join $tie /]] 0]
}

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

# Outline from the partition abstract
set partition [$db findMaster bvh_partition]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set core_x [expr {ceil($margin / 0.054) * 0.054}]
set core_y [expr {ceil($margin / 0.27) * 0.27}]
set west_x [expr {round(($core_x + $side_width) / $macro_grid) * $macro_grid}]
set column_pitch [expr {floor(($partition_width + $channel_width) / $macro_grid) * $macro_grid}]
set core_width [expr {$west_x - $core_x + 3 * $column_pitch + $partition_width + $side_width}]
set core_height [expr {2 * $partition_height + $spine_height}]
set core_width [expr {ceil($core_width / 0.054 - 1e-6) * 0.054}]
set core_height [expr {ceil($core_height / 0.27 - 1e-6) * 0.27}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
puts [format "outline %.3f x %.3f um, core %.3f x %.3f um, partition %.3f x %.3f um" \
    $die_width $die_height $core_width $core_height $partition_width $partition_height]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Scan flops, before the grid and placement see the cell area
source flow/common/scan.tcl
scan_swap $scan_enable

# Partitions
# The north row is mirrored so that every pin edge faces the spine. Column c
# holds P(c) in the north row and P(7-c) in the south row.
set south_y $core_y
set spine_y [expr {$south_y + $partition_height}]
set north_y [expr {$core_y + $core_height - $partition_height}]
set spine_height [expr {$north_y - $spine_y}]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$west_x + $column * $column_pitch}]
    place_macro -macro_name u_partition_$column -location [list $x $north_y] -orientation MX
    place_macro -macro_name u_partition_[expr {7 - $column}] -location [list $x $south_y] -orientation R0
    set placed [[$block findInst u_partition_$column] getBBox]
    lappend column_x [list [ord::dbu_to_microns [$placed xMin]] [ord::dbu_to_microns [$placed xMax]]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "%-16s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
}

# Channel keep-outs
# Channels between columns carry power only. Signals are kept out by
# obstructions that spare supply nets, and cells by placement blockages.
set rows [list $south_y $spine_y $north_y [expr {$north_y + $partition_height}]]
set channels {}
for {set column 0} {$column < 3} {incr column} {
    set x1 [lindex $column_x $column 1]
    set x2 [lindex $column_x [expr {$column + 1}] 0]
    foreach {y1 y2} $rows {
        lappend channels [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
        odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
        foreach name $channel_layers {
            set obstruction [odb::dbObstruction_create $block [$tech findLayer $name] \
                [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
            $obstruction setExceptPGNetsObstruction
        }
    }
}

# Spine guides
# Each unit has a guide in the spine over the partition pins that it drives:
# deal over the leaf_ pins, the stops over the ring_ pins, the north stop in
# the upper half and the south one in the lower half, and merge from the
# node_ pins to the column's east end. The guides are regions without a
# group, so the placers don't enforce them. As fences, global placement
# counted every other cell against each region's free area, gave negative
# target densities and diverged (GPL-0304). The placed stage reports how many
# of each unit's cells keep to their guide.
proc guide {name x1 y1 x2 y2 prefixes} {
    global block
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    set count 0
    foreach inst [$block getInsts] {
        foreach prefix $prefixes {
            if {[string match $prefix/* [$inst getName]]} {
                $region addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "guide $name: no instance under $prefixes"
    }
    puts [format "guide %-9s %7.1f %7.1f %7.1f %7.1f %6d cells" $name $x1 $y1 $x2 $y2 $count]
}

# Span in x of the partition pins that match a pattern, from its origin
proc pin_span {pattern} {
    global partition
    set low {}
    set high {}
    foreach mterm [$partition getMTerms] {
        if {![string match $pattern [$mterm getName]]} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend low [$box xMin]
                lappend high [$box xMax]
            }
        }
    }
    if {![llength $low]} {
        error "no partition pin matches $pattern"
    }
    return [list [ord::dbu_to_microns [tcl::mathfunc::min {*}$low]] \
        [ord::dbu_to_microns [tcl::mathfunc::max {*}$high]]]
}

set spine_low [expr {$spine_y + $partition_halo}]
set spine_high [expr {$north_y - $partition_halo}]
set spine_mid [expr {($spine_y + $north_y) / 2.0}]
lassign [pin_span leaf_*] leaf_low leaf_high
lassign [pin_span ring_*] ring_low ring_high
lassign [pin_span node_*] node_low node_high
for {set column 0} {$column < 4} {incr column} {
    set x [lindex $column_x $column 0]
    set south [expr {7 - $column}]
    guide deal_$column [expr {$x + $leaf_low}] $spine_low [expr {$x + $leaf_high}] $spine_high \
        [list u_deal_$column]
    guide stop_$column [expr {$x + $ring_low}] $spine_mid [expr {$x + $ring_high}] $spine_high \
        [list u_ring_stop_$column]
    guide stop_$south [expr {$x + $ring_low}] $spine_low [expr {$x + $ring_high}] $spine_mid \
        [list u_ring_stop_$south]
    guide merge_$column [expr {$x + $node_low}] $spine_low [lindex $column_x $column 1] $spine_high \
        [list u_merge_$column]
}
set core_top [expr {$core_y + $core_height}]
guide west $core_x $core_y [expr {[lindex $column_x 0 0] - $partition_halo}] $core_top \
    {u_registers u_input u_reset}
guide east [expr {[lindex $column_x 3 1] + $partition_halo}] $core_y [expr {$core_x + $core_width}] $core_top \
    {u_output}

# Pins
source flow/bvh_top/pins.tcl

# Taps, with rows cut around the partitions
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $partition_halo -halo_width_y $partition_halo

# tapcell cuts rows only at the partitions. The short rows that it leaves in
# the channels, and their taps, are taken out again. Spine rows run the full
# width, so anything that lies within a channel's span in x goes.
proc in_channel {box} {
    global channels
    foreach channel $channels {
        lassign $channel x1 y1 x2 y2
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2} {
            return 1
        }
    }
    return 0
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master && [in_channel [$inst getBBox]]} {
        odb::dbInst_destroy $inst
    }
}
foreach row [$block getRows] {
    if {[in_channel [$row getBBox]]} {
        odb::dbRow_destroy $row
    }
}

# Power grid
source flow/bvh_top/pdn.tcl

save_stage 2_floorplan
