# ECO on a routed level: edits, legalization of the new cells only, and an
# incremental route. Sourced after load.tcl.

# Extracted parasitics of the database as it stands. Extraction drops the
# router's patches from the wires in memory: save the database first, and
# route nothing afterwards in the same session.
proc eco_extract {name} {
    global build_dir platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$name.spef
    read_spef $build_dir/$name.spef
}

# The layout of a master without its threshold voltage: the kit's RVT and
# LVT twins differ only in their implant layers, so a swap between them
# keeps every pin shape and needs no new wire.
proc eco_footprint {master} {
    regsub {_75t_[RL]$} $master {_75t} footprint
    return $footprint
}

# Pins of every net, to find afterwards the nets that an edit touched: a
# pin counts as changed when its cell moved or took a master of another
# layout, whose pin shapes differ.
proc eco_net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [eco_footprint [[$inst getMaster] getName]]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# The router and the incremental global route must start from a database
# without fill, and every old cell keeps its place.
proc eco_begin {} {
    remove_fillers
    set ::eco_old_insts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::eco_old_insts [$inst getName] [[$inst getMaster] getName]
    }
    set ::eco_pins_before [eco_net_pins]
    global_route -start_incremental
}

# New and moved cells are legalized with every other cell locked, then the
# changed nets lose their wires and are routed again.
proc eco_end {moved {stage 5_3_eco}} {
    eco_end_edits $moved
    eco_route $stage
}

# Legalization of the new and moved cells and the incremental global route,
# without detailed routing, so that a fresh session can route the saved
# database (eco_route)
proc eco_end_edits {moved} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::eco_old_insts $name] && [lsearch -exact $moved $name] < 0
            && [eco_footprint [dict get $::eco_old_insts $name]] eq [eco_footprint [[$inst getMaster] getName]]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    # New and moved cells keep two sites from their neighbours. Set closer,
    # a flop's scan enable beside a new gate lost its last access point
    # (DRT-1231) ten minutes into detailed routing.
    set free {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend free [$inst getName]
        }
    }
    if {[llength $free]} {
        set_placement_padding -instances [get_cells $free] -left 2 -right 2
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Old cells may stand closer than the padding that was set again for
    # this session, so the check reads legality alone.
    set_placement_padding -global -left 0 -right 0
    set_placement_padding -instances [get_cells *] -left 0 -right 0
    check_placement

    set touched 0
    set pins_after [eco_net_pins]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $::eco_pins_before $name]
            && [dict get $::eco_pins_before $name] eq [dict get $pins_after $name]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    puts "eco: [expr {[llength [$block getInsts]] - [dict size $::eco_old_insts]}] new cells,\
        [llength $moved] moved, $touched nets to route again"
    set ::eco_touched $touched

    global_route -end_incremental
}

# Detailed route, antenna check and fill after the edits
#
# The first detailed route after an ECO stopped with DRT-1231 (a pin without
# access point) on a scan flop's SE pin whose net was routed and not edited:
# net3268 at loader/_14667_/SE (partition-eco-4 to -9) and net16888 at
# u_merge_3/_7073_/SE (top-eco-5 to -7), in the session of the edits and in
# a session of its own alike. With that net's wires taken off, the second
# attempt passed the pin (eco_detailed_route). The levels save the edited
# database first (5_4_eco_placed) and route it in a session of its own
# (flow/common/eco_route.tcl).
proc eco_route {stage} {
    global build_dir route_filler_cells
    eco_detailed_route $stage
    # The router ends after its last pass whatever is left: the stage fails
    # on any violation in its report.
    set source [open $build_dir/reports/${stage}_drc.rpt]
    set left [regexp -all -line {^violation type:} [read $source]]
    close $source
    if {$left > 0} {
        error "eco: detailed route left $left violations ($build_dir/reports/${stage}_drc.rpt)"
    }
    puts "eco: detailed route left no violation"
    check_antennas -report_file $build_dir/reports/${stage}_antennas.rpt
    filler_placement $route_filler_cells
    global_connect
    check_placement
}

# Detailed route of an ECO. Where it stops with DRT-1231, the pin's net
# loses its wires too and the route starts again, at most
# eco_route_attempts times.
proc eco_detailed_route {stage} {
    global build_dir
    set attempts 8
    if {[info exists ::eco_route_attempts]} {
        set attempts $::eco_route_attempts
    }
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route \
                -output_drc $build_dir/reports/${stage}_drc.rpt \
                -droute_end_iter 64 \
                -verbose 1
        } message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            puts "eco: detailed route done in attempt $attempt"
            return
        }
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
            error "eco: detailed route failed: $message"
        }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "eco: DRT-1231 on $pin, whose cell is not in the block"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "eco: attempt $attempt stopped with DRT-1231 on $pin; net [$net getName] loses its wires"
    }
    error "eco: detailed route stopped with DRT-1231 in all $attempts attempts"
}

# Slew misses mended by the threshold voltage alone: the driver of each net
# with a pin in the max slew section of a report_check_types -violators
# report takes its LVT twin, which keeps its layout. Returns the cells
# swapped, each as name, old master and new master.
proc eco_vt_swap_slew {report} {
    set source [open $report]
    set text [read $source]
    close $source
    set swapped {}
    set checked [dict create]
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^max (\S+)} $line -> section]} {
            continue
        }
        if {$section ne "slew" || ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "eco: no pin $name in the timer, left to repair"
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $checked [get_full_name $net]]} {
            continue
        }
        dict set checked [get_full_name $net] 1
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            if {![regsub {_75t_R$} $master {_75t_L} twin] || [get_lib_cells -quiet */$twin] eq ""} {
                continue
            }
            replace_cell $cell $twin
            lappend swapped [list [get_full_name $cell] $master $twin]
        }
    }
    return $swapped
}

# Slew misses left after the Vt swap, mended by a larger driver of the same
# kind and Vt: each driver on a net with a pin in the max slew section of
# the report steps up the drive strengths of its family until every load
# pin of the net reads at most the limit less margin percent. Returns the
# cells resized, each as name, old master and new master.
proc eco_size_slew {report margin} {
    set source [open $report]
    set text [read $source]
    close $source
    set resized {}
    set checked [dict create]
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^max (\S+)} $line -> section]} {
            continue
        }
        if {$section ne "slew" || ![regexp {^(\S+)\s+(\S+)\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name limit]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $checked [get_full_name $net]]} {
            continue
        }
        dict set checked [get_full_name $net] 1
        set target [expr {$limit * (1.0 - $margin / 100.0)}]
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_([RL])$} $master -> kind drive -> vt]} {
                continue
            }
            set candidates {}
            foreach lib_cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$vt] {
                set other [get_property $lib_cell name]
                if {[regexp "^${kind}x(\\d+)f?_ASAP7_75t_$vt\$" $other -> other_drive] && $other_drive > $drive} {
                    lappend candidates [list $other_drive $other]
                }
            }
            foreach candidate [lsort -integer -index 0 -unique $candidates] {
                set other [lindex $candidate 1]
                replace_cell $cell $other
                set worst 0.0
                foreach load $loads {
                    set worst [expr {max($worst, [get_property $load slew_max])}]
                }
                if {$worst <= $target} {
                    lappend resized [list [get_full_name $cell] $master $other]
                    break
                }
            }
            if {[get_property $cell ref_name] ne $master && [lindex $resized end 0] ne [get_full_name $cell]} {
                puts "eco: no size of $master meets $target on [get_full_name $net]"
                replace_cell $cell $master
            }
        }
    }
    return $resized
}

# Vt swaps wait until after detailed routing. A master changed before the
# route, even for its twin of the same layout and even when changed back,
# had the router take up both nets of the cell again: in partition-eco-11
# and -13 the loader buffer's 52-pin net and its input net stood at 120 to
# 126 of 126 to 164 violations. The repair session therefore chooses the
# swaps after it has saved its database, and writes them to a file that the
# route session applies after the route (eco_apply_vt_swaps).
proc eco_write_vt_swaps {file swaps} {
    set record [open $file w]
    foreach swap $swaps {
        puts $record [join $swap " "]
    }
    close $record
    puts "eco: [llength $swaps] Vt swaps for after the route"
}

proc eco_apply_vt_swaps {file} {
    set block [ord::get_db_block]
    set record [open $file]
    set count 0
    foreach line [split [string trim [read $record]] \n] {
        if {$line eq ""} {
            continue
        }
        lassign $line name old new
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
            error "eco: no cell $name of master $old for its Vt swap"
        }
        $inst swapMaster [[ord::get_db] findMaster $new]
        incr count
    }
    close $record
    puts "eco: $count Vt swaps applied"
}

# Named swaps from a sign-off report, each as instance, master and new
# master. A name that is missing or of another master stops the stage.
proc eco_swap_named {swaps} {
    set done {}
    foreach {name old new} $swaps {
        set cell [get_cells -quiet $name]
        if {$cell eq "" || [get_property $cell ref_name] ne $old} {
            error "eco: no cell $name of master $old"
        }
        replace_cell $cell $new
        lappend done [list $name $old $new]
    }
    return $done
}
