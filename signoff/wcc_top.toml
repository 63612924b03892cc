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

# Structure: what the interface document, section Registers and section Write address, leaves unread
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the register block always answers OKAY (interface, section Registers)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst*", "ahb_hprot*", "ahb_hsize*", "ahb_htrans[0]"]
reason = "every access is a 32-bit access of the word at haddr[11:2]; hsize, hburst and hprot are ignored, and htrans[1] alone tells NONSEQ or SEQ from IDLE or BUSY (interface, section Registers)"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the only writable register, CTRL, holds two bits, written from hwdata[1:0] (interface, section Registers)"

[[allow]]
what = "unread_input"
names = ["st0_addr[0]", "st0_addr[1]", "st0_addr[2]", "st0_addr[3]", "st0_addr[4]", "st1_addr[0]", "st1_addr[1]", "st1_addr[2]", "st1_addr[3]", "st1_addr[4]"]
reason = "a write covers a 32-byte half line, so addr[4:0] are ignored (interface, section Write address)"

# Crossings, as the specification describes them in section Register block and clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_counters.ack_q", "u_cdc_counters.req_q", "u_cdc_settings.ack_q", "u_cdc_settings.req_q"]
reason = "four-phase request and acknowledge, each level through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["mclk_running_q"]
reason = "the mclk domain's running flag, shown in hclk through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["mrst_n"]
to = ["u_mclk_reset_sync.meta_n"]
modes = ["func"]
reason = "sampled at both ends of the reset by the two-stage mclk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hrst_n"]
to = ["u_hclk_reset_sync.meta_n"]
modes = ["func"]
reason = "sampled at both ends of the reset by the two-stage hclk reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_settings.hold_q"]
to = ["u_cdc_settings.cfg_enable", "u_cdc_settings.cfg_one_way"]
reason = "the settings stay in their hclk holding register while the request is up, and mclk loads them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_counters.hold_q"]
to = ["u_cdc_counters.flushes", "u_cdc_counters.full_drains", "u_cdc_counters.partial_drains", "u_cdc_counters.writes"]
reason = "the counter snapshot stays in its mclk holding register while the acknowledge is up, and hclk loads it on its synchronized acknowledge"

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
