include = "signoff/wcc_slice.limits.toml"
design = "designs/wcc_slice.json"

[vars]
results = "build/flow/wcc_slice/results/asap7/wcc_slice/base"
platform = "build/platform/asap7"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[platform]
lef = ["$platform/lef/asap7_tech_1x_201209.lef", "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef", "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"]
gds = ["$platform/gds/asap7sc7p5t_28_R_220121a.gds", "$platform/gds/asap7sc7p5t_28_L_220121a.gds"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/wcc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcc_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[power]
workload = "test=workload"
