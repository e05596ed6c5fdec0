# bvh_top global placement (openroad)

source [file join [file dirname [info script]] config.tcl]
source flow/common/load.tcl
load_stage 2_floorplan

# Placement is timed and repaired at SS only. FF joins once the clock
# tree is built.
read_views ss
read_constraints $sdc_file $free_ports
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port buffers
buffer_ports

# Timing-driven placement
# Routability mode is left off. It read the partitions' obstructions as
# overflow on 38% of the tiles and spent twenty minutes on it.
global_placement -density $place_density -timing_driven

# Chains follow the placement, so the scan wires stay short
source flow/common/scan.tcl
source [file join [file dirname [info script]] scan_chains.tcl]
global_connect
estimate_parasitics -placement
report_stage 3_1_global
save_stage 3_1_global
