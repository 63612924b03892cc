include = ["signoff/wcc_top.limits.toml", "signoff/wcc_top.sources.toml"]
design = "design.json"

[vars]
results = "build/flow/wcc_top/results/asap7/wcc_top/base"
slice = "build/flow/wcc_slice/results/asap7/wcc_slice/base"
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

[[macro]]
name = "wcc_slice"
lef = "build/views/wcc_slice.lef"
gds = "build/views/wcc_slice.gds"
lib = { slow = "build/views/wcc_slice_slow.lib", fast = "build/views/wcc_slice_fast.lib", typical = "build/views/wcc_slice_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/wcc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcc_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[power]
workload = "test=workload"

# Budgets of the ports that the locked limits leave open, from the specification, section Port budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "st*"
modes = ["shift"]
input_ns = [0.0, 0.570]
output_ns = [0.0, 0.570]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dr*"
modes = ["shift"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
