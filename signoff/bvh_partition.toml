include = "signoff/bvh_partition.limits.toml"
design = "designs/bvh_partition.json"

[files]
synth = "build/bvh_partition/1_synth.v"
odb = "build/bvh_partition/6_final.odb"
gds = "build/bvh_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bvh_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bvh_partition.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[platform]
lef = ["build/platform/asap7/lef/asap7_tech_1x_201209.lef", "build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef"]
gds = ["build/platform/asap7/gds/asap7sc7p5t_28_R_220121a.gds", "build/platform/asap7/gds/asap7sc7p5t_28_L_220121a.gds"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
