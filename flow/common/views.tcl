# Abstract and timing model of a placed block (environment: DESIGN, CORNER, STAGE, SDC_FILE)

source [file join [file dirname [info script]] load.tcl]

set design $::env(DESIGN)
set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# One corner only: with several loaded, write_timing_model gives every view
# the slow clock-to-output, which hides hold at the top.
load_stage $::env(STAGE)
read_views [list $corner]

# The model is written from a copy of the SDC without set_driving_cell,
# because the driver of the clock port would be counted into every arc.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set lines {}
foreach line [split $text \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        lappend lines $line
    }
}
set model_sdc $views_dir/$design.model.sdc
set file [open $model_sdc w]
puts $file [join $lines \n]
close $file

# From the clock tree on, the clocks are propagated, and a routed stage
# brings its extracted parasitics.
if {$::env(STAGE) ni {3_1_global 3_2_place}} {
    set ::clock_tree_built 1
}
if {[file exists $build_dir/$::env(STAGE).spef]} {
    read_spef $build_dir/$::env(STAGE).spef
    read_constraints $model_sdc
} else {
    read_constraints $model_sdc
    set_wire_parasitics
    estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
puts "views: $views_dir/${design}_$corner.lib"
