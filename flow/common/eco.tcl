# ECO on a routed level: edits, legalization of the new cells only, and an
# incremental route. Sourced after load.tcl.

# Extracted parasitics of the database as it stands
proc eco_extract {name} {
    global build_dir platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$name.spef
    read_spef $build_dir/$name.spef
}

# Pins of every net, to find afterwards the nets that an edit touched
proc eco_net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation]"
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
proc eco_end {moved} {
    global build_dir route_filler_cells
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::eco_old_insts $name] && [lsearch -exact $moved $name] < 0
            && [dict get $::eco_old_insts $name] eq [[$inst getMaster] getName]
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

    global_route -end_incremental
    detailed_route \
        -output_drc $build_dir/reports/5_3_eco_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
    check_antennas -report_file $build_dir/reports/5_3_eco_antennas.rpt
    filler_placement $route_filler_cells
    global_connect
    check_placement
}
