# Final database, netlist, DEF and parasitics of a routed level (environment: CONFIG)

source $::env(CONFIG)
source [file join [file dirname [info script]] load.tcl]

load_stage $final_stage
read_views

# Hand-off files
# They are written before extraction, which drops the router's patches.
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $build_dir/6_final.v
write_def $build_dir/6_final.def
save_stage 6_final

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# Timing on extracted parasitics, both corners
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_constraints $sdc_file
report_stage 6_final
