# bvh_top clock tree procedures: placed buffers, register delay and arrival reports

# A clock buffer centered on a point (dbu), driving a net of its own
proc clock_buffer {master name input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    set cell [$inst getMaster]
    $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $output
}

# Buffers at each point in turn, the first driven by input. Returns the
# nets they drive, in order.
proc clock_run {master prefix input points} {
    set nets {}
    set net $input
    set index 0
    foreach point $points {
        set net [clock_buffer $master ${prefix}_$index $net {*}$point]
        lappend nets $net
        incr index
    }
    return $nets
}

# Points spaced evenly along a Manhattan path, at most step apart, the
# last one at its end. The start itself is not among them.
proc path_points {corners step} {
    set legs {}
    set total 0
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        lappend legs [list $from $to $length]
        incr total $length
    }
    set count [expr {max(1, int(ceil(double($total) / $step)))}]
    set points {}
    for {set index 1} {$index <= $count} {incr index} {
        set distance [expr {double($total) * $index / $count}]
        foreach leg $legs {
            lassign $leg from to length
            if {$distance <= $length || $leg eq [lindex $legs end]} {
                set fraction [expr {$length ? min(1.0, $distance / $length) : 1.0}]
                lappend points [list \
                    [expr {round([lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $fraction)}] \
                    [expr {round([lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $fraction)}]]
                break
            }
            set distance [expr {$distance - $length}]
        }
    }
    return $points
}

# Delay buffers ahead of one input pin, placed at its instance
proc delay_pin {iterm master count} {
    global clock_trim_index
    if {![info exists clock_trim_index]} {
        set clock_trim_index 0
    }
    set block [ord::get_db_block]
    set net [$iterm getNet]
    $iterm disconnect
    set origin [[$iterm getInst] getLocation]
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_trim_$clock_trim_index]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block clock_trim_net_$clock_trim_index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}$origin
        $buffer setPlacementStatus PLACED
        incr clock_trim_index
    }
    $iterm connect $net
}

# Late rising arrival (ps) at every register clock pin, partitions included,
# keyed by the pin's database handle
proc clock_pin_arrivals {} {
    set arrivals [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        dict set arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

# Register clock pins below a net, through clock buffers. Clock gates are
# passed through when through_gates is set, and are sinks otherwise.
proc clock_sinks {net {through_gates 0}} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {$through_gates && [string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc mean_of {values} {
    if {![llength $values]} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean late arrival of the registers below a net, clock gates passed through
proc mean_sink_arrival {arrivals net} {
    set values {}
    foreach iterm [clock_sinks $net 1] {
        if {[dict exists $arrivals $iterm]} {
            lappend values [dict get $arrivals $iterm]
        }
    }
    return [mean_of $values]
}

# Register delay
# Each root is {input net}: the pin that takes the delay and the net whose
# registers it moves. A root gets as many delay buffers as bring the mean
# of its registers nearest the target. A group's roots first share, at the
# group's input, the whole buffers that every one of them still lacks, so
# that the shared part never pushes a root past the target, and then take
# the rest each. Returns the number of buffers put in.
proc delay_roots {groups target master step} {
    set arrivals [clock_pin_arrivals]
    set inserted 0
    foreach group $groups {
        lassign $group input roots
        set counts {}
        set whole {}
        foreach root $roots {
            set short [expr {($target - [mean_sink_arrival $arrivals [lindex $root 1]]) / $step}]
            lappend counts [expr {int(round($short))}]
            lappend whole [expr {int(floor($short))}]
        }
        set shared 0
        if {$input ne ""} {
            set shared [expr {max(0, [tcl::mathfunc::min {*}$whole])}]
            if {$shared > 0} {
                delay_pin $input $master $shared
            }
        }
        incr inserted $shared
        foreach root $roots count $counts {
            set count [expr {$count - $shared}]
            if {$count > 0} {
                delay_pin [lindex $root 0] $master $count
                incr inserted $count
            }
        }
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    return $inserted
}

# How far each root's registers end from the target on average, as
# {instance ps}
proc root_offsets {groups target} {
    set arrivals [clock_pin_arrivals]
    set offsets {}
    foreach group $groups {
        foreach root [lindex $group 1] {
            lassign $root pin net
            set offset [expr {[mean_sink_arrival $arrivals $net] - $target}]
            lappend offsets [list [[$pin getInst] getName] [format %.1f $offset]]
        }
    }
    return $offsets
}

# Latency inside a block from its timing view: the rising clock_tree_path
# arcs of one clock pin, as {min max} in ps. A view without them stops the
# stage, since a typed figure would go stale with the next block layout.
proc view_clock_latency {view pin_name} {
    set channel [open $view]
    set text [read $channel]
    close $channel
    if {![regexp {time_unit\s*:\s*"?1(ns|ps)"?} $text -> unit]} {
        error "view_clock_latency: no time_unit in $view"
    }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    set latency [dict create]
    set in_pin 0
    set depth 0
    set type ""
    set sense ""
    set in_rise 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {!$in_pin} {
            if {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name] && $name eq $pin_name} {
                set in_pin 1
                set depth 1
            }
            continue
        }
        if {[regexp {^timing\s*\(\s*\)\s*\{} $line]} {
            set type ""
            set sense ""
        }
        regexp {^timing_type\s*:\s*"?(\w+)"?\s*;} $line -> type
        regexp {^timing_sense\s*:\s*"?(\w+)"?\s*;} $line -> sense
        if {[regexp {^cell_rise\s*\(} $line]} {
            set in_rise 1
        }
        if {$in_rise && [regexp {^values\s*\(\s*"([^"]+)"} $line -> values]} {
            set in_rise 0
            if {$sense eq "positive_unate" && [regexp {^(min|max)_clock_tree_path$} $type -> bound]} {
                dict set latency $bound [expr {$scale * [lindex [split $values ,] 0]}]
            }
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth <= 0} {
            break
        }
    }
    if {![dict exists $latency min] || ![dict exists $latency max]} {
        error "view_clock_latency: no rising clock_tree_path arcs on $pin_name in $view"
    }
    return [list [dict get $latency min] [dict get $latency max]]
}

# Partition clock pins and the top's registers by unit: late rising
# arrival, least, mean and greatest, in ps
proc report_clock_arrivals {file} {
    set units [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set unit [$inst getName]
        } else {
            set unit [lindex [split [$inst getName] /] 0]
        }
        dict lappend units $unit [get_property $pin arrival_max_rise]
    }
    set channel [open $file w]
    puts $channel [format "%-16s %6s %8s %8s %8s" unit pins least mean greatest]
    foreach unit [lsort [dict keys $units]] {
        set values [dict get $units $unit]
        puts $channel [format "%-16s %6d %8.1f %8.1f %8.1f" $unit [llength $values] \
            [tcl::mathfunc::min {*}$values] [mean_of $values] [tcl::mathfunc::max {*}$values]]
    }
    close $channel
    puts "report_clock_arrivals: $file"
}

# Registers left on upper tree nets
# The builder fills its clusters 24 sinks at a time and hangs a left-over
# register straight on the net above, next to the leaf buffers. At the far
# end of that net its clock slew reached 71.7 ps at TT against 60
# (top-signoff-7), so each such register moves to the nearest leaf buffer
# on the same net. Returns the number moved.
proc leaf_registers {} {
    set block [ord::get_db_block]
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set leaves {}
        set buffers 0
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} {
                continue
            }
            if {[string match BUF* [$master getName]]} {
                incr buffers
                set output [[$inst findITerm Y] getNet]
                if {![llength [clock_buffer_loads $output]]} {
                    lappend leaves $inst
                }
            } else {
                lappend registers $iterm
            }
        }
        if {!$buffers || ![llength $registers]} {
            continue
        }
        if {![llength $leaves]} {
            error "leaf_registers: [$net getName] drives registers and buffers but no leaf buffer"
        }
        foreach iterm $registers {
            lassign [$iterm getAvgXY] found x y
            set nearest ""
            set best 0
            foreach leaf $leaves {
                lassign [[$leaf findITerm A] getAvgXY] found leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$nearest eq "" || $distance < $best} {
                    set nearest $leaf
                    set best $distance
                }
            }
            $iterm disconnect
            $iterm connect [[$nearest findITerm Y] getNet]
            incr moved
        }
    }
    return $moved
}

# Clock buffers among a net's loads
proc clock_buffer_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend loads $inst
        }
    }
    return $loads
}
