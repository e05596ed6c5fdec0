# bvh_partition floorplan: outline, scan flops, memories, pins, taps and power grid

set here [file dirname [info script]]
source $here/config.tcl
source $here/../common/load.tcl
source $here/../common/scan.tcl

read_views
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints $sdc_file $free_ports

# Outline
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# Scan flops, before anything is sized from the cell area
scan_swap $scan_enable

source $here/macros.tcl
source $here/pins.tcl

# Taps and keep-outs
# Rows are cut one halo away from every memory, which is the keep-out.
tapcell -distance $tap_distance \
    -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $here/pdn.tcl

# Utilization of the core by cells, taps and memories
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $units / $units}]
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [$box getDX] * double([$box getDY]) / $units / $units}]
    }
}
set cell_area [std_cell_area]
puts [format "floorplan: core %.0f um2, cells %.0f um2, memories %.0f um2, utilization %.1f%%" \
    $core_area $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

save_stage 2_floorplan
