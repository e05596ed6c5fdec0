# bvh_top: the limits of the block's top level, from the specification
kind = "block"
kit = "asap7"

# Planned cells of the top's own logic
cells = 16000

# Core clock 800 MHz, control clock 400 MHz, both 100 MHz in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "ctrl_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Input stream from the adjacent sort unit, both directions
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Output stream to the L2 write port across the cluster, both directions
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Register access on the control clock
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Drivers and loads at every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Top share of the 2% static drop per rail
[limits]
ir_drop_pct = 1.5

# Top signals on M1 to M7; M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# A 2,048-primitive batch, first input beat to last output beat
[[goal]]
figure = "bench_batch_cycles"
max = 3000

# Outline at RTL freeze: four partition columns at 53% utilization, three
# channels of at most 12 um, the west and east columns and the spine as
# built, with 1.5% for site and row rounding
[[goal]]
figure = "die_area_um2"
max = 224000
