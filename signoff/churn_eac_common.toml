# churn_eac: settings that both speed grades share

patience = 3

# The seven-layer stack derived from the kit at build time
[platform]
lef = [
  "build/platform/asap7_tech_7lm.lef",
  "build/platform/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
  "build/platform/gds/asap7sc7p5t_28_R_220121a.gds",
  "build/platform/gds/asap7sc7p5t_28_L_220121a.gds",
  "build/platform/gds/asap7sc7p5t_28_SL_220121a.gds",
]

[[macro]]
name = "fakeram7_256x34"
lef = "build/platform/lef/fakeram7_256x34.lef"
model = ["tb/sram/eac_sram_fence_pkg.v", "tb/sram/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x64"
lef = "build/platform/lef/fakeram_256x64.lef"
model = ["tb/sram/eac_sram_fence_pkg.v", "tb/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
lef = "build/platform/lef/fakeram7_256x32.lef"
model = ["tb/sram/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow"

[power]
workload = "test=workload"

[[allow]]
what = "unread_input"
names = ["inval_data[36]", "inval_data[37]", "inval_data[38]", "inval_data[39]", "inval_data[40]", "inval_data[41]",
         "inval_data[42]", "inval_data[43]", "inval_data[44]", "inval_data[45]", "inval_data[46]", "inval_data[47]"]
reason = "reserved bits of the invalidation, which the interface specification says are ignored"

# Ports that the specification's limits leave without an entry. Clock and
# reset ports need only their driver. In functional mode the scan ports carry
# nothing and take the tightest interface budget (the transmit engine's). In
# shift mode the tester drives and strobes every port with the same budget
# that the limits give the scan ports.
[[timing.port]]
name = "*_clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
