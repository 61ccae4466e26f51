include = ["signoff/oeta_rmx.limits.toml", "signoff/oeta_rmx_bumps.toml"]
design = "design.json"

# the partition's views: the routed ones, or the placed ones for an early run
# on the placed top (-D lane_views=build/flow/rmx_lane_b/views)
[vars]
lane_views = "build/flow/rmx_lane_b/final/views"

[files]
synth = "build/flow/oeta_rmx/synth/synth.v"
def = "build/flow/oeta_rmx/final/final.def"
gds = "build/flow/oeta_rmx/final/oeta_rmx.gds"

# release 1.3 is a new layout at release 1.2's outline, ports and pin order;
# 1.1 and 1.2 kept those of 1.0, whose routed top is rebuilt from its commit
[frozen]
start = "build/release/1565f4a/build/flow/oeta_rmx/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# release 1.5, the 1.0 GHz grade: release 1.4's power on the workload's
# measurement window (48.37 mW) less the fixed SRAM power (24.8 mW), scaled by
# 1.176 with 5% for added cells and leakage, plus the SRAM power; cell area release 1.4's plus 3%; timing margins in
# every mode
[[goal]]
figure = "period_clk_ns"
max = 1.000

[[goal]]
figure = "power_mw"
max = 53.9

[[goal]]
figure = "cell_area_um2"
max = 6398

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "setup_slack_func_b_off_SS_ns"
min = 0.020

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.020

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_func_b_off_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

[[mode]]
name = "func"
sdc = ["constraints/oeta_rmx_func.sdc"]

[[mode]]
name = "func_b_off"
sdc = ["constraints/oeta_rmx_func_b_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oeta_rmx_shift.sdc"]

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

[[macro]]
name = "rmx_lane_b"
lef = "$lane_views/rmx_lane_b.lef"
lib = { slow = "$lane_views/rmx_lane_b_slow.lib", typical = "$lane_views/rmx_lane_b_typical.lib", fast = "$lane_views/rmx_lane_b_fast.lib" }
gds = "build/flow/rmx_lane_b/final/rmx_lane_b.gds"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["b_isolate"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["rxa_tready", "rxb_tready"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan_en is held by case analysis in the functional modes
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 5.0]

# shift mode keeps the functional budgets of the specification, which the
# locked entries state for the functional modes only
[[timing.port]]
name = ["rxa_tdata*", "rxa_tkeep*", "rxa_tid*", "rxa_tlast", "rxa_tvalid", "rxb_tdata*", "rxb_tkeep*", "rxb_tid*", "rxb_tlast", "rxb_tvalid"]
modes = ["shift"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["time_count*"]
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["tx_*"]
modes = ["shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are word aligned, so the byte address bits select nothing"

[[allow]]
what = "unread_input"
names = ["time_count[31]", "time_count[32]", "time_count[33]", "time_count[34]", "time_count[35]", "time_count[36]", "time_count[37]", "time_count[38]", "time_count[39]", "time_count[40]", "time_count[41]"]
reason = "the slice works in 27 MHz ticks modulo 2^24, base times 300 plus extension, to which only the base's low 22 bits contribute"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge", "u_apb.request"]
reason = "the APB bridge's four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_reset_sync_apb.reset"]
to = ["u_apb.u_sync_apb_reset.stage"]
reason = "the APB reset as the pclk side's reset synchronizer gives it, into clk through a two-flop synchronizer, after which the core side takes no request until it has seen the request low; that reset lasts at least two pclk cycles, so the core side cannot miss it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb.u_reset_sync_core_seen.reset", "u_apb.u_reset_sync_core_seen.stage", "u_reset_sync.reset", "u_reset_sync.stage"]
reason = "an outside reset, asserted at once and released through a reset synchronizer of three stages in clk, so that even a pulse with no clk edge in it holds the core in reset until the lanes have cleared their outputs. A reset synchronizer of two stages in pclk holds any pulse for two pclk edges; its output is the synchronous reset of the APB request and its active flag and reaches other logic only through the two-flop synchronizer u_apb.u_sync_core_reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_reset_sync_apb.reset", "u_apb.u_reset_sync_apb.stage"]
reason = "an outside reset, asserted at once and released through a reset synchronizer in pclk, whose output crosses to clk through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_address", "u_apb.request_wdata"]
to = ["u_apb.command_write", "u_apb.command_address", "u_apb.command_wdata"]
reason = "held by the APB side from before the request rises until the acknowledge is seen, and through an APB reset until the pclk edge after the request has fallen, by when the core side's synchronized copy of that reset has stopped it taking them; the core side takes them only on the synchronized request while that copy is low"

[[crossing]]
scheme = "qualified"
from = ["u_apb.acknowledge_rdata", "u_apb.acknowledge_error"]
to = ["u_apb.prdata", "u_apb.pslverr"]
reason = "held by the core side from before the acknowledge rises until the request is seen low with no acknowledge, through a core reset too, since the APB side can still take them with an acknowledge that it saw before the reset; the APB side takes them only on the synchronized acknowledge"
