# bvh_partition ECO on the routed database: split clock gates with wide flop groups

set here [file dirname [info script]]
source $here/config.tcl
source $here/../common/load.tcl
source $here/../common/eco.tcl

load_stage 5_route
read_views
set ::clock_tree_built 1
read_constraints $sdc_file $free_ports 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_padding
eco_begin

# Flop groups of a gate, halved along their longer side until each spans
# at most $span microns (half perimeter)
proc split_sinks {sinks span} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $sinks] < 2 || $width + $height <= $span} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 $half-1] $span] \
        [split_sinks [lrange $sorted $half end] $span]]
}

# Gate clones
# The delta registers' gates drive their six flops directly (see the clock
# tree stage), but the flops of one entry sit beside six different read
# multiplexers, up to 68 um apart. On those wires the clock slew at TT
# reached 96 ps against the specification's 60. Each gate whose flops span
# more than clock_gate_split_span gets a copy for every further group, on
# the same clock, enable and test enable, placed at the group's middle, and
# the original moves to its own group's middle.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set span [expr {round($clock_gate_split_span * $units)}]
set master [[ord::get_db] findMaster $clock_gate_master]
set moved {}
set clones 0
foreach gate [cells_of_master ICG*] {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] ne $gate} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {[llength $sinks] > $clock_gate_direct_limit} {
        continue
    }
    set groups [split_sinks $sinks $span]
    if {[llength $groups] < 2} {
        continue
    }

    set index 0
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            incr sum_x [lindex $sink 1]
            incr sum_y [lindex $sink 2]
        }
        set x [expr {$sum_x / [llength $group] - [$master getWidth] / 2}]
        set y [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
        if {$index == 0} {
            $gate setLocation $x $y
            lappend moved [$gate getName]
        } else {
            incr clones
            set name clock_split_$clones
            set clone [odb::dbInst_create $block $master $name]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block ${name}_gclk]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
        }
        incr index
    }
}
puts "eco: $clones gate copies for [llength $moved] gates"
eco_end $moved
global_connect

eco_extract 5_3_eco
report_stage 5_3_eco
save_stage 5_3_eco
