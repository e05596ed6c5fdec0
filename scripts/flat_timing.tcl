# Flat timing of bvh_top with every partition linked to its own netlist (sta)

set started [clock seconds]
set root [pwd]
set corner $::env(CORNER)
set report_dir [file normalize $::env(REPORT_DIR)]
file mkdir $report_dir

set failures 0
proc judge {name value limit passed {note ""}} {
    global failures corner
    if {$passed} {
        set verdict PASS
    } else {
        set verdict FAIL
        incr failures
    }
    puts [format "flat %s %-24s %12s   limit %-10s %s %s" $corner $name $value $limit $verdict $note]
}

proc stop {message} {
    global corner
    puts "flat $corner: cannot run: $message"
    puts "flat timing $corner: FAIL (cannot run)"
    exit 2
}

proc stage {name} {
    global started
    puts [format "flat %s: %s at %d s" $::corner $name [expr {[clock seconds] - $started}]]
}

# Run a command with its messages caught, and return its warnings
proc warnings_of {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} message]
    set log [sta::redirect_string_end]
    if {$failed} {
        stop "$command: $message\n$log"
    }
    return [regexp -all -inline -line {^Warning.*$} $log]
}

proc readable {path} {
    if {![file readable $path] || [file size $path] == 0} {
        stop "no file at $path"
    }
    return $path
}

# Libraries for the corner
# No partition Liberty is read, so an unresolved partition can't slip in as
# its abstract.
source $root/flow/common/platform.tcl
suppress_msg 1212
foreach library [concat [cell_liberty $corner] [macro_liberty]] {
    read_liberty [readable $library]
}
if {[llength [get_lib_cells -quiet */bvh_partition]]} {
    stop "a Liberty model of bvh_partition is loaded"
}

# Spoiled copy of the top, to show that the check fails
# The clock of u_partition_5 is led through a chain of hold buffers, which
# adds some hundreds of ps at that partition's registers alone.
proc spoiled_top {path} {
    global report_dir
    set file [open $path]
    set text [read $file]
    close $file
    set instance [string first "u_partition_5 (" $text]
    set port [string first ".core_clk(" $text $instance]
    set close [string first ")" $text $port]
    if {$instance < 0 || $port < 0 || $close < 0 || [string first ";" $text $instance] < $port} {
        stop "no core_clk connection of u_partition_5 in $path"
    }
    set net [string range $text [expr {$port + 10}] [expr {$close - 1}]]
    set text [string replace $text [expr {$port + 10}] [expr {$close - 1}] spoiled_clock_7]
    set chain ""
    for {set stage 0} {$stage < 8} {incr stage} {
        append chain " wire spoiled_clock_$stage;\n"
        append chain " HB4xp67_ASAP7_75t_R spoiled_delay_$stage (.A($net), .Y(spoiled_clock_$stage));\n"
        set net spoiled_clock_$stage
    }
    set end [string last endmodule $text]
    set text "[string range $text 0 [expr {$end - 1}]]$chain[string range $text $end end]"
    set spoiled $report_dir/spoiled_bvh_top.v
    set file [open $spoiled w]
    puts -nonewline $file $text
    close $file
    puts "flat $::corner: spoiled: clock of u_partition_5 delayed by eight HB4xp67 in $spoiled"
    return $spoiled
}

# Netlists
set top_netlist [readable $::env(TOP_NETLIST)]
if {[info exists ::env(BREAK)]} {
    if {$::env(BREAK) ne "slow_clock"} {
        stop "unknown BREAK $::env(BREAK)"
    }
    set top_netlist [spoiled_top $top_netlist]
}
read_verilog [readable $::env(PARTITION_NETLIST)]
read_verilog $top_netlist
link_design bvh_top
stage linked

# Leaves without a Liberty cell
# Physical cells (taps, fill) come in as black boxes from a netlist that
# keeps them. That is harmless as long as none of their pins is connected.
set unlinked {}
array set leaves {}
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    if {[regexp {^(u_partition_\d+)/} $name -> owner]} {
        incr leaves($owner)
    }
    if {[$inst liberty_cell] ne "NULL"} {
        continue
    }
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] net] ne "NULL"} {
            lappend unlinked "$name ([get_property $inst ref_name])"
            break
        }
    }
    $pins finish
}
foreach item [lrange $unlinked 0 9] {
    puts "  unlinked: $item"
}
if {[llength $unlinked]} {
    stop "[llength $unlinked] instances without a Liberty cell or netlist"
}

# The eight partitions, each a hierarchical instance with the same leaf count
set partition_cells {}
for {set index 0} {$index < 8} {incr index} {
    set name u_partition_$index
    set cell [get_cells -quiet $name]
    if {![llength $cell] || ![get_property $cell is_hierarchical] || ![info exists leaves($name)]} {
        lappend partition_cells "$name:none"
    } else {
        lappend partition_cells $leaves($name)
    }
}
if {[llength [lsort -unique $partition_cells]] != 1 || ![string is integer [lindex $partition_cells 0]]} {
    stop "partitions not linked alike, leaf cells [join $partition_cells /]"
}
puts "flat $corner: u_partition_0 to u_partition_7 linked, [lindex $partition_cells 0] leaf cells each"

# Parasitics
# The top's SPEF goes first. OpenSTA joins each partition's share of a net
# that crosses the boundary onto the top's network, but a top SPEF read
# afterwards would replace those nets whole and drop the partition's share.
set partition_spef $::env(PARTITION_SPEF)
set top_spef $::env(TOP_SPEF)
if {$partition_spef eq "none" && $top_spef eq "none"} {
    set estimate 1
    puts "flat $corner: estimate: no parasitics, so wires have neither delay nor load, not for sign-off"
} elseif {$partition_spef eq "none" || $top_spef eq "none"} {
    stop "SPEF named for one level only"
} else {
    set estimate 0
    set spef_warnings [warnings_of [list read_spef [readable $top_spef]]]
    for {set index 0} {$index < 8} {incr index} {
        lappend spef_warnings {*}[warnings_of [list read_spef -path u_partition_$index [readable $partition_spef]]]
    }
    foreach line [lrange $spef_warnings 0 9] {
        puts "  $line"
    }
    judge spef_warnings [llength $spef_warnings] 0 [expr {[llength $spef_warnings] == 0}]

    # Drivers without parasitics are harmless only when they have no load
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        stop "report_parasitic_annotation gave no counts"
    }
    set loaded {}
    set section ""
    foreach line [split $annotation \n] {
        if {[string match "Found *" $line]} {
            set section [expr {[string match "*partially*" $line] ? "partial" : "none"}]
            continue
        }
        if {$section ne "none" || ![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            stop "no pin $name from report_parasitic_annotation"
        }
        set net [$pin net]
        if {$net eq "NULL" && [$pin term] ne "NULL"} {
            set net [[$pin term] net]
        }
        if {$net ne "NULL" && [llength [sta::net_load_pins $net]]} {
            lappend loaded $name
        }
    }
    foreach name [lrange $loaded 0 9] {
        puts "  no parasitics: $name"
    }
    judge unannotated_drivers [llength $loaded] 0 [expr {[llength $loaded] == 0}] \
        "with loads ([expr {$unannotated - [llength $loaded]}] without)"
    judge partly_annotated_drivers $partial 0 [expr {$partial == 0}]
}
stage "parasitics read"

# Constraints of the top in func mode, clocks propagated
set clock_tree_built 1
set sdc_warnings [warnings_of [list read_sdc [readable $root/constraints/bvh_top.func.sdc]]]
foreach line [lrange $sdc_warnings 0 9] {
    puts "  $line"
}
judge sdc_warnings [llength $sdc_warnings] 0 [expr {[llength $sdc_warnings] == 0}]
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        stop "clock [get_name $clock] is ideal"
    }
}

# The memories have a typical view only, and the partition's SDC doubles
# their derate. The top's SDC has no memories of its own, so the flat run
# repeats that derate here to stay as pessimistic as the partition.
set memories [get_lib_cells [lmap master $macro_masters {string cat */ $master}]]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
stage "constraints read"

# Setup and hold
proc picoseconds {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set violations [sta::endpoint_violation_count $side]
    judge "${check}_wns_ps" [picoseconds $worst] ">=0" [expr {$worst >= 0}] \
        "(TNS [picoseconds $total] ps, $violations endpoints)"
}
set paths $report_dir/paths_$corner.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
stage "slack found"

# Clock arrival at every register clock pin across the hierarchy, at SS
# The arrival is the late one, derate included, counted from the clock's
# edge at its port. Clock gates are no sinks and all_registers leaves them
# out. Memories are among the registers.
set insertion_limit 595.0
set skew_limit 100.0
if {$corner eq "ss"} {
    set arrivals $report_dir/clock_arrivals.txt
    set file [open $arrivals w]
    set pins_of {}
    foreach clock {core_clk ctrl_clk} {
        foreach edge {rise fall} {
            foreach pin [all_registers -${edge}_clock $clock -clock_pins -edge_triggered] {
                dict lappend pins_of [get_full_name $pin] [list $clock $edge $pin]
            }
        }
    }
    set clocked [llength [all_registers -clock_pins -edge_triggered]]
    judge unclocked_registers [expr {$clocked - [dict size $pins_of]}] 0 [expr {$clocked == [dict size $pins_of]}]
    set shared [dict keys [dict filter $pins_of script {name entries} {expr {[llength $entries] > 1}}]]

    foreach clock {core_clk ctrl_clk} {
        set latest -1e9
        set earliest 1e9
        set count 0
        set memory_pins 0
        set partition_pins 0
        dict for {name entries} $pins_of {
            lassign [lindex $entries 0] pin_clock edge pin
            if {[llength $entries] > 1 || $pin_clock ne $clock} {
                continue
            }
            set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
            if {$path eq "NULL"} {
                stop "no clock arrival at $name"
            }
            set arrival [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
            puts $file [format "%s %s %.1f %s" $clock $edge $arrival $name]
            incr count
            if {[get_property [$pin instance] ref_name] in $macro_masters} {
                incr memory_pins
            }
            if {[string match u_partition_*/* $name]} {
                incr partition_pins
            }
            if {$arrival > $latest} {
                set latest $arrival
                set latest_pin $name
            }
            if {$arrival < $earliest} {
                set earliest $arrival
                set earliest_pin $name
            }
        }
        if {!$count} {
            stop "$clock reaches no register"
        }
        puts [format "flat %s: %s at %d clock pins (%d of memories), %d in the partitions, %.1f to %.1f ps" \
            $corner $clock $count $memory_pins $partition_pins $earliest $latest]
        puts "flat $corner: $clock earliest $earliest_pin"
        puts "flat $corner: $clock latest $latest_pin"
        judge "${clock}_insertion_ps" [format %.1f $latest] "<=$insertion_limit" [expr {$latest <= $insertion_limit}]
        set skew [expr {$latest - $earliest}]
        judge "${clock}_skew_ps" [format %.1f $skew] "<=$skew_limit" [expr {$skew <= $skew_limit}]
    }
    close $file
    foreach name [lrange $shared 0 9] {
        puts "  clocked by both: $name"
    }
    judge shared_clock_pins [llength $shared] 0 [expr {[llength $shared] == 0}]
    stage "clock arrivals taken"
}

# Verdict
set note [expr {$estimate ? " (estimate, no parasitics)" : ""}]
if {$failures} {
    puts "flat timing $corner: FAIL, $failures checks$note"
    exit 1
}
puts "flat timing $corner: PASS$note"
