rtl/rmx_pkg.sv
sim/models/fakeram7_64x21.sv
sim/models/fakeram7_128x64.sv
sim/models/fakeram_256x64.sv
sim/models/fakeram_256x128.sv
rtl/rmx_sync.sv
rtl/rmx_reset_sync.sv
rtl/rmx_icg.sv
rtl/rmx_clamp.sv
rtl/rmx_sram_64x21.sv
rtl/rmx_sram_128x64.sv
rtl/rmx_sram_256x64.sv
rtl/rmx_sram_256x128.sv
rtl/rmx_pid_cam.sv
rtl/rmx_ingest.sv
rtl/rmx_clock_model.sv
rtl/rmx_queue.sv
rtl/rmx_lane_select.sv
rtl/rmx_mbist.sv
rtl/rmx_lane.sv
rtl/rmx_lane_b.sv
rtl/rmx_time.sv
rtl/rmx_sched.sv
rtl/rmx_out.sv
rtl/rmx_apb.sv
rtl/rmx_regs.sv
rtl/oeta_rmx.sv
tb/rmx_model.sv
tb/oeta_rmx_tb.sv
