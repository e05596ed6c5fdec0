# Repair ECO on a routed level (environment: CONFIG)
#
# Global-route parasitics leave a few misses that show only once the level
# is routed and extracted: hold on short scan links at FF and slew on long
# wires at SS. This stage reads the routed database and its extracted
# parasitics (written by flow/common/extract.tcl in a session before), repairs
# slew and capacitance, then hold, on the extracted parasitics, legalizes
# the new and resized cells with every other cell locked, and routes the
# nets whose pins changed globally (flow/common/eco.tcl). It saves
# 5_4_eco_placed; flow/common/eco_route.tcl routes it in detail.
#
# Settings from the level's closure.tcl:
#   eco_source_stage   the routed stage to start from
#   eco_slew_margin    slew and capacitance margin of repair_design, percent
#   eco_hold_margin    hold margin, ps
#   eco_hold_percent   most hold buffers, percent of the endpoints
#   eco_vt_swap        if 1, the drivers of slew misses take their LVT twins
#                      before repair
#   eco_size_margin    if set, drivers still short of the slew limit are
#                      sized up to this margin, percent
#   eco_repair_design  if 0, no buffering by repair_design
#   eco_vt_cells       named Vt swaps, each as instance, master, new master
#   eco_hold_repair    if 0, no hold repair
#   eco_gate_masters   if set, clock gate sizes are read from
#                      5_4_gate_sizes.tcl, written by a session at one corner

source $::env(CONFIG)
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco.tcl]

foreach setting {eco_source_stage eco_slew_margin eco_hold_margin eco_hold_percent} {
    if {![info exists $setting]} {
        error "eco_repair: $setting is not set in the level's closure settings"
    }
}

# Slew and capacitance violators, written to a report and counted
proc eco_electrical {name} {
    global build_dir
    set file $build_dir/reports/$name.electrical.rpt
    report_check_types -max_slew -max_capacitance -violators > $file
    set source [open $file]
    set count [regexp -all -line {VIOLATED} [read $source]]
    close $source
    puts "$name: $count slew and capacitance violations"
}

load_stage $eco_source_stage
read_views
set ::clock_tree_built 1
read_constraints $sdc_file $free_ports 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_padding
set_wire_parasitics

# The misses as routed, on the source stage's parasitics, extracted in a
# session of their own (flow/common/extract.tcl)
read_spef $build_dir/$eco_source_stage.spef
report_stage 5_4_eco_before
eco_electrical 5_4_eco_before

eco_begin

# Sizes chosen for clock gates, by a session of one corner before this one
# (the partition's eco_gates.tcl)
if {[info exists eco_gate_masters]} {
    source $build_dir/5_4_gate_sizes.tcl
    set block [ord::get_db_block]
    dict for {name master} $eco_gate_choice {
        set inst [$block findInst $name]
        set new [[ord::get_db] findMaster $master]
        if {$inst eq "NULL" || $new eq "NULL"} {
            error "eco_repair: no cell $name or master $master"
        }
        $inst swapMaster $new
    }
    puts "eco: [dict size $eco_gate_choice] clock gates resized"
}

# Drivers short of the slew limit step up in size, which keeps their loads
# and wires and leaves only the driver's two nets to route again
if {[info exists eco_size_margin]} {
    foreach resize [eco_size_slew $build_dir/reports/5_4_eco_before.electrical.rpt $eco_size_margin] {
        puts "eco: [join $resize { }]"
    }
    eco_electrical 5_4_eco_sized
}

if {![info exists eco_repair_design] || $eco_repair_design} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
}
if {![info exists eco_hold_repair] || $eco_hold_repair} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_percent
}
report_stage 5_4_eco_edited

# eco_end_edits legalizes the new cells and those whose master changed,
# takes the wires off every net whose pins changed and routes those nets
# globally. Detailed routing follows in a session of its own
# (flow/common/eco_route.tcl).
eco_end_edits {}
global_connect
save_stage 5_4_eco_placed

# Vt swaps, chosen after the save and applied after the route: the drivers
# of slew misses take their LVT twins, and the named cells their twins.
# The twins keep every pin shape, so no wire changes.
set swaps {}
if {[info exists eco_vt_swap] && $eco_vt_swap} {
    report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/5_4_eco_edited.electrical.rpt
    set swaps [eco_vt_swap_slew $build_dir/reports/5_4_eco_edited.electrical.rpt]
}
if {[info exists eco_vt_cells]} {
    set swaps [concat $swaps [eco_swap_named $eco_vt_cells]]
}
foreach swap $swaps {
    puts "eco: Vt [join $swap { }]"
}
eco_write_vt_swaps $build_dir/5_4_eco_placed.vt $swaps
eco_electrical 5_4_eco_swapped
report_stage 5_4_eco_swapped
set record [open $build_dir/5_4_eco_placed.touched w]
puts $record $::eco_touched
close $record
