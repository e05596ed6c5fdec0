# bvh_top settings from the clock tree on

# Clock trees (um, ps)
# Trunk and spine tree buffers stand at most a step apart. Steps from 90 to
# 170 um moved the partition pins' latency by 12 ps at most, and 130 gave
# the least. ctrl_clk runs a copy of core_clk's path to the register block
# and is then delayed in steps of one buffer until it meets core_clk there.
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_step 130.0
set trunk_inset 6.0
set clock_gate_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size 24
set clock_cluster_diameter 40
set ctrl_trunk_offset 3.0
set ctrl_meeting_units {u_registers u_reset u_input}
set ctrl_delay_buffer BUFx4_ASAP7_75t_L
set ctrl_delay_step 26.0
set ctrl_delay_limit 40
set clock_gate_master ICGx3_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_step 28.0
set clock_balance_percentile 0.5
set clock_leaf_split_span 40.0

# The top's registers are delayed to the partition pins' mean arrival plus
# the latency inside a partition. The mean of each root's registers must
# end within the tolerance of that target. Delay only moves a root later,
# so a deep gated root can stay late, and the tolerance keeps inside the
# 30 ps that the specification gives between top and partition registers.
set register_tolerance 25.0

# At three node credits the merge stops' entry gates of column 1 have trees
# that end 47 to 49 ps past the target on their own (top-route-5). A late
# root may stand up to 60 ps off, and setup and hold repair cover the paths
# to and from its registers.
set register_late_tolerance 60.0

set setup_margin 10
set hold_margin 20
set hold_buffer_percent 25

# After detailed routing the top missed setup by 4 ps, hold at FF by 17 ps
# and the slew limit by up to 27% on long scan links (top-signoff-1), though
# all three had closed at global route. Repair keeps margins against those
# moves (slew and capacitance in percent).
set route_slew_margin 25

# One round of repair on the routed repair buffers took setup at global
# route from -15.6 to -6.5 ps (top-route-4), the rest on the enable of
# u_output's beat gate, which is clocked about 230 ps ahead of the
# registers. A second round works on that.
set route_repair_rounds 2

# Clock rules kept through detailed routing. None for now: with the trunk's
# rule of twice the width on M4 to M7 kept, the route stalled at 66 Rect
# Only violations on M4 and M5 (top-route-9), so the trunk routes at minimum
# width again (about 450 ps to the partition pins against 320).
set keep_clock_rules {}

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set routing_adjustments {M2 0.4 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# Repair ECO on the routed database (flow/common/eco_repair.tcl and
# eco_route.tcl, runs/eco.rst). On top-route-6 hold repair with the margin
# below added 28 buffers and repair_design 8 more, and that detailed route
# stood at 487 violations (top-eco-7). top-signoff-5 met hold at +1.4 ps,
# so hold is not repaired here.
set eco_source_stage 5_3_names
set eco_slew_margin 10
set eco_hold_margin 10
set eco_hold_percent 5

# top-signoff-5 met hold and left slew 350.4 ps on 40 u_merge_2 pins of one
# 69-pin net from a BUFx6f. In the timer its LVT twin reads 333.2 ps and a
# BUFx16f 300.9 ps, since the wire dominates, so the driver steps up in size
# and nothing else is changed before the route: only its two nets are
# routed again. Drivers still short after that take their LVT twins after
# the route.
set eco_size_margin 5
set eco_vt_swap 1
set eco_repair_design 0
set eco_hold_repair 0

# Final stage, after the Vt swaps on the routed database (vt_swap.tcl)
set final_stage 5_4_vt
