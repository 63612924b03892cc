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
lef = "$platform/lef/fakeregfile_128x64.lef"
lib = { typical = "$platform/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$platform/lef/fakeregfile_64x64.lef"
lib = { typical = "$platform/lib/NLDM/fakeregfile_64x64.lib" }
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
reason = "the scan flops are swapped in at the floorplan and the chains stitched after global placement"

# Port budgets of the slice, derived from the top's timing in the specification, section Budgets
# across the slice boundary; the band and drain inputs' minimum delays come from the top's
# earliest launch in the flat timing
[[timing.port]]
name = "dr_*"
modes = ["func"]
input_ns = [-0.035, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.571]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [-0.026, 0.571]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.571]
output_ns = [0.0, 0.571]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.014, 0.230]
output_ns = [0.0, 0.230]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[power]
workload = "test=workload"
