# bvh_partition settings from the clock tree on

# Clock tree and repair
# The hold margin covers the few ps that flat timing reads worse than the
# partition alone.
set clock_gate_master ICGx3_ASAP7_75t_L
set clock_gate_direct_limit 16
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_step 25.0
set clock_balance_percentile 0.95
set setup_margin 0
set hold_margin 8
set hold_buffer_percent 25

# Global route
# The last overflow sat under the ring pins on M3 and M5, where the M5
# tracks were three quarters free overall. With these adjustments global
# routing ends clean in one pass; M2 keeps the most tracks free for pin access.
set routing_adjustments {M2 0.2 M3 0.1 M4 0.1 M5 0.05 M6 0.05}

# ECO on the routed database
# A gate that drives its flops directly gets a copy for each further group
# of flops once they span more than this (half perimeter, um). Above 30 um
# the clock slew at TT passed 60 ps after routing (partition-route-3).
set clock_gate_split_span 30.0

# Final stage
set final_stage 5_route
