include = "signoff/rmx_lane_b.limits.toml"
design = "designs/rmx_lane_b_eco.json"

[files]
synth = "build/eco/rmx_lane_b/synth/synth.v"
def = "build/eco/rmx_lane_b/final/final.def"
gds = "build/eco/rmx_lane_b/final/rmx_lane_b.gds"


# release 1.1 is an ECO on 1.0's routed database: the new cells take free
# sites, start cells may be resized, and fill is taken out and put back
[frozen]
start = "build/flow/rmx_lane_b/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# 37 new cells were planned (8 flops, 29 gates) with up to 8 repair buffers
[[goal]]
figure = "cells_added"
max = 90

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# no more than 5 ps below 1.0's setup at SS and hold at FF
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0315

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0067

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0067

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

# every functional port is registered on both sides of the partition edge
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in*", "scan_out*"]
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
names = ["cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]"]
reason = "no register of the lane's window has a field in bits 22 to 30, so those bits of the write data reach nothing"
