# bvh_top Vt swaps on the routed database (environment: CONFIG)

source $::env(CONFIG)
source [file join [file dirname [info script]] ../common/load.tcl]
source [file join [file dirname [info script]] ../common/eco.tcl]

# The SPEF goes in ahead of the SDC, whose port budgets count from the mean
# clock arrival at the registers with the wires in
load_stage 5_3_names
read_views
read_spef $build_dir/5_3_names.spef
set ::clock_tree_built 1
read_constraints $sdc_file $free_ports 1

# Slew misses at SS
# Placement repair leaves BUFx2 and BUFx3 drivers on long deal-bus wires,
# and some read over the 320 ps limit only once extracted (top-signoff-7).
# Their drivers take LVT twins, which keep every pin shape, so the route
# stays as it is and no net is routed again.
proc slew_violations {file} {
    report_check_types -max_slew -max_capacitance -violators > $file
    set source [open $file]
    set count [regexp -all -line {VIOLATED} [read $source]]
    close $source
    return $count
}

set before [slew_violations $build_dir/reports/5_4_vt_before.electrical.rpt]
set swaps [eco_vt_swap_slew $build_dir/reports/5_4_vt_before.electrical.rpt]
foreach swap $swaps {
    puts "vt: [join $swap { }]"
}
set after [slew_violations $build_dir/reports/5_4_vt.electrical.rpt]
puts "vt: [llength $swaps] drivers swapped, slew and capacitance violations $before before, $after after"

# Setup margin for flat timing
# Flat timing counts the port budgets from the mean arrival of every
# register, the partitions' included, and reads the paths from
# m_axis_tready into u_output about 19 ps worse than this timer does
# (top-route-11: +15.8 ps here, -2.9 ps flat). RVT cells on paths under the
# margin take their LVT twins, worst path first. A swap that leaves the
# cell's output under the hold margin at FF is undone.
set vt_setup_margin 25.0
set vt_hold_margin 10.0

# Cells on the paths under the margin, worst path first. Names only: a
# timing query inside the loop frees the path ends.
proc setup_cells {margin} {
    set names [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $margin] {
        foreach pin [[$path_end path] pins] {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell ne ""} {
                dict set names [get_full_name $cell] 1
            }
        }
    }
    return [dict keys $names]
}

proc output_hold_slack {cell} {
    set slack 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        set slack [expr {min($slack, [get_property $pin slack_min])}]
    }
    return $slack
}

set setup_before [worst_slack -max]
set setup_swaps {}
set undone 0
set tried [dict create]
for {set round 0} {$round < 5} {incr round} {
    set count 0
    foreach name [setup_cells $vt_setup_margin] {
        if {[dict exists $tried $name]} {
            continue
        }
        dict set tried $name 1
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        if {[string match {[SD]*F*} $master] || [string match ICG* $master] ||
            ![regsub {_75t_R$} $master {_75t_L} twin] || [get_lib_cells -quiet */$twin] eq ""} {
            continue
        }
        replace_cell $cell $twin
        if {[output_hold_slack $cell] < $vt_hold_margin} {
            replace_cell $cell $master
            incr undone
            continue
        }
        lappend setup_swaps [list $name $master $twin]
        incr count
    }
    if {$count == 0} {
        break
    }
}
foreach swap $setup_swaps {
    puts "vt setup: [join $swap { }]"
}

# After some tens of swaps the session's timing drifted (setup -1088.7 ps,
# against +25.8 ps in a new session on the saved database), so the
# parasitics are read again before the figures.
read_spef $build_dir/5_3_names.spef
puts [format "vt setup: %d cells swapped, %d undone for hold, setup WNS %.1f ps before, %.1f ps after" \
    [llength $setup_swaps] $undone $setup_before [worst_slack -max]]

report_stage 5_4_vt
save_stage 5_4_vt
