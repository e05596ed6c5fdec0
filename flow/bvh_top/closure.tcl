# bvh_top settings from the clock tree on

# Clock trees (um, ps)
# The trunk buffers stand one step apart, just inside the core's west and
# spine edges. ctrl_clk is delayed in steps of one buffer until it meets
# core_clk at the register block.
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_step 100.0
set trunk_inset 6.0
set clock_cluster_size 24
set clock_cluster_diameter 40
set ctrl_meeting_units {u_registers u_reset u_input}
set ctrl_delay_buffer BUFx4_ASAP7_75t_L
set ctrl_delay_step 26.0
set ctrl_delay_limit 40
set clock_gate_master ICGx3_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_step 28.0
set clock_balance_percentile 0.95

# Clock latency inside a partition at SS, the mean of the rising
# clock_tree_path arcs of its timing view (305 and 366 ps)
set partition_clock_latency 335.0
set setup_margin 0
set hold_margin 8
set hold_buffer_percent 25

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set routing_adjustments {M2 0.4 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
