# Detailed routing of a level (environment: CONFIG)

source $::env(CONFIG)
source [file join [file dirname [info script]] load.tcl]

load_stage 5_1_global_route
read_views
set ::clock_tree_built 1
read_constraints $sdc_file $free_ports 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Non-default rules
# The tree builder gave its upper clock nets double spacing. With those and
# the fill in place, the partition's first detailed route took 15 minutes for
# each tenth of its first pass; without them it took under two. Rules named
# in keep_clock_rules stay.
remove_fillers
if {![info exists keep_clock_rules]} {
    set keep_clock_rules {}
}
set cleared 0
set kept 0
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        continue
    }
    if {[$rule getName] in $keep_clock_rules} {
        incr kept
        continue
    }
    $net setNonDefaultRule NULL
    incr cleared
}
if {[llength $keep_clock_rules] && $kept == 0} {
    error "detail_route: no net carries the rules $keep_clock_rules"
}
puts "detail_route: non-default rules taken off $cleared nets, kept on $kept"

detailed_route \
    -output_drc $build_dir/reports/5_2_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

# ASAP7's LEFs carry no antenna data, so this only confirms that nothing is flagged.
check_antennas -report_file $build_dir/reports/5_2_antennas.rpt

# Fill after routing, without decap cells, whose shapes could break spacing
# to the wires
filler_placement $route_filler_cells
global_connect
check_placement

save_stage 5_route
