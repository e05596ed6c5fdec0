# bvh_top Vt swaps on the routed database (environment: CONFIG)

source $::env(CONFIG)
source [file join [file dirname [info script]] ../common/load.tcl]
source [file join [file dirname [info script]] ../common/eco.tcl]

load_stage 5_3_names
read_views ss
set ::clock_tree_built 1
read_constraints $sdc_file $free_ports 1
read_spef $build_dir/5_3_names.spef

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

report_stage 5_4_vt
save_stage 5_4_vt
