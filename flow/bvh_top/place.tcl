# bvh_top repair and detailed placement at SS (openroad)

source [file join [file dirname [info script]] config.tcl]
source flow/common/load.tcl
load_stage 3_1_global

# Placement is timed and repaired at SS only. FF joins once the clock
# tree is built.
read_views ss
read_constraints $sdc_file $free_ports
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Slew, load and fanout
repair_design
detailed_placement
estimate_parasitics -placement
report_stage 3_2_repair_design

# Setup, judged at SS with the derates
repair_timing -setup -setup_margin $setup_margin_ps -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Reports
report_stage 3_2_place
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build_dir/reports/3_2_place.electrical.rpt

# Worst paths of each kind
set kinds_report $build_dir/reports/3_2_place.kinds.rpt
file delete $kinds_report
set inputs {}
foreach port [all_inputs] {
    if {![string match *_clk [get_full_name $port]]} {
        lappend inputs $port
    }
}
set stops [get_cells u_ring_stop_*/*]
set partitions [get_cells u_partition_*]
set kinds [list \
    "port to register" [list -from $inputs] \
    "register to port" [list -to [all_outputs]] \
    "spine to partition" [list -to $partitions] \
    "partition to spine" [list -from $partitions] \
    "ring stop to ring stop" [list -from $stops -to $stops]]
foreach {kind selection} $kinds {
    set file [open $kinds_report a]
    puts $file "== $kind"
    close $file
    report_checks -path_delay max {*}$selection -format end -group_path_count 3 -digits 1 >> $kinds_report
}

save_stage 3_2_place

# Units against their guides
set file [open $build_dir/reports/3_2_place.guides.rpt w]
foreach region [[ord::get_db_block] getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set inside 0
    set cells [$region getRegionInsts]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
            [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
            incr inside
        }
    }
    set line [format "guide %-9s %6d cells, %5.1f%% inside" [$region getName] [llength $cells] \
        [expr {100.0 * $inside / max(1, [llength $cells])}]]
    puts $file $line
    puts $line
}
close $file
