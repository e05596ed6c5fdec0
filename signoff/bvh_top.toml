include = "signoff/bvh_top.limits.toml"
design = "designs/bvh_top.json"
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/bvh_top/1_synth.v"
odb = "build/bvh_top/6_final.odb"
gds = "build/bvh_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bvh_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bvh_top.shift.sdc"]

# Scan ports: a fifth of the period outside, in each mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 2.0]

# Functional ports keep their func budgets in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "bvh_partition"
lef = "build/bvh_partition/views/bvh_partition.lef"
gds = "build/bvh_partition/6_final.gds"
lib = { slow = "build/bvh_partition/views/bvh_partition_ss.lib", typical = "build/bvh_partition/views/bvh_partition_tt.lib", fast = "build/bvh_partition/views/bvh_partition_ff.lib" }

[platform]
lef = ["build/platform/asap7/lef/asap7_tech_1x_201209.lef", "build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef"]
gds = ["build/platform/asap7/gds/asap7sc7p5t_28_R_220121a.gds", "build/platform/asap7/gds/asap7sc7p5t_28_L_220121a.gds"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into two-flop synchronizers in the domains that it resets"
