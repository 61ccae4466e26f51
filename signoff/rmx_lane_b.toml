include = "signoff/rmx_lane_b.limits.toml"
design = "designs/rmx_lane_b.json"

[files]
synth = "build/flow/rmx_lane_b/synth/synth.v"
def = "build/flow/rmx_lane_b/final/final.def"
gds = "build/flow/rmx_lane_b/final/rmx_lane_b.gds"


# release 1.5, the 1.0 GHz grade: release 1.4's power on the workload's
# measurement window (22.59 mW) less the fixed SRAM power (12.4 mW), scaled by
# 1.176 with 5% for added cells and leakage, plus the SRAM power; cell area release 1.4's plus 3%; timing margins in
# every mode
[[goal]]
figure = "period_clk_ns"
max = 1.000

[[goal]]
figure = "power_mw"
max = 25.0

[[goal]]
figure = "cell_area_um2"
max = 4191

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.020

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

[[mode]]
name = "func"
sdc = ["constraints/rmx_lane_b_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmx_lane_b_shift.sdc"]

[[macro]]
name = "fakeram7_64x21"
model = ["sim/models/fakeram7_64x21.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

# every functional port is registered on both sides of the partition edge,
# so each side takes half the 1.000 ns period
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[allow]]
what = "unread_input"
names = ["spare_in"]
reason = "spare crossings into domain b, reserved for a metal-only fix; each is driven low at the top and ends open here until a fix connects it"

[[allow]]
what = "constant_output"
names = ["spare_out"]
reason = "spare crossings out of domain b, reserved for a metal-only fix; each is driven by a tie-low cell until a fix connects a register to it"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]"]
reason = "no register of the lane's window has a field in bits 22 to 30, so those bits of the write data reach nothing"
