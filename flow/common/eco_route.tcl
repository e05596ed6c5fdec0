# Detailed route of the repair ECO in a session of its own (environment: CONFIG)
#
# Reads 5_4_eco_placed from flow/common/eco_repair.tcl, routes the nets
# whose wires it took off, fills, saves 5_4_eco, and then reads the result
# on parasitics extracted after the save (flow/common/eco.tcl).

source $::env(CONFIG)
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco.tcl]

load_stage 5_4_eco_placed
read_views
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Edits that changed no pin, such as Vt swaps, leave every wire in place
set record [open $build_dir/5_4_eco_placed.touched]
set touched [string trim [read $record]]
close $record
if {$touched == 0} {
    puts "eco: no net changed, so no detailed route"
    filler_placement $route_filler_cells
    global_connect
    check_placement
} else {
    eco_route 5_4_eco
}
eco_apply_vt_swaps $build_dir/5_4_eco_placed.vt
save_stage 5_4_eco

# The result as routed: extraction drops the router's patches in memory,
# so it comes after the save.
set ::clock_tree_built 1
read_constraints $sdc_file $free_ports 1
eco_extract 5_4_eco
report_stage 5_4_eco
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/5_4_eco.electrical.rpt
set source [open $build_dir/reports/5_4_eco.electrical.rpt]
puts "5_4_eco: [regexp -all -line {VIOLATED} [read $source]] slew and capacitance violations"
close $source
