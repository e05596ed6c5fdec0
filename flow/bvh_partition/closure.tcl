# bvh_partition settings from the clock tree on

# Clock tree and repair
# The hold margin covers the few ps that flat timing reads worse than the
# partition alone.
set clock_gate_master ICGx3_ASAP7_75t_L
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_step 15.0
set clock_balance_percentile 0.95
set setup_margin 0
set hold_margin 8
set hold_buffer_percent 25

# Global route
# M2 and M3 carry most pin access, so they keep more of their tracks free.
set routing_adjustments {M2 0.4 M3 0.3 M4 0.2 M5 0.2 M6 0.2}
