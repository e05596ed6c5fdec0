# bvh_top power grid, sourced by the floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and straps where the top has rows
# The M9 straps are the block's supply pins, where the bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width [lindex $strap_m5 0] -spacing 0.072 \
    -pitch [lindex $strap_m5 1] -offset 1.5
add_pdn_stripe -grid top -layer M6 -width [lindex $strap_m6 0] -spacing 0.096 \
    -pitch [lindex $strap_m6 1] -offset 1.504

# Upper mesh, over the partitions too
add_pdn_stripe -grid top -layer M7 -width [lindex $strap_m7 0] -pitch [lindex $strap_m7 1] -offset 2.0
add_pdn_stripe -grid top -layer M8 -width [lindex $strap_m8 0] -pitch [lindex $strap_m8 1] -offset 6.0
add_pdn_stripe -grid top -layer M9 -width [lindex $strap_m9 0] -pitch [lindex $strap_m9 1] -offset 6.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default via arrays above M6 break the deck's cut spacing (V6 at
# 45 nm, V8 in the GDS), so both joins get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Partitions: their M6 straps meet the top's M7 straps
define_pdn_grid -macro -cells bvh_partition -name partition -voltage_domains CORE \
    -halo [lrepeat 4 $partition_halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen
