# bvh_partition: the limits of the partition, from the specification
kind = "block"
kit = "asap7"

# Planned cells of one partition
cells = 24000

# Core clock at 800 MHz in functional mode, 100 MHz in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Partition share of the 2% static drop per rail
[limits]
ir_drop_pct = 0.5

# Partitions route on M1 to M6 only
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power for IR analysis
[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_128x64 = 2.0

# Outline at RTL freeze: a core at 53% utilization by the cells, taps and
# memories at floorplan (about 9,680 um2 of them, so a core of 18,260 um2),
# with its margins and 1.5% for site and row rounding
[[goal]]
figure = "die_area_um2"
max = 19500
