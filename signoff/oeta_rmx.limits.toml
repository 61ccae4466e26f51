kind = "block"
kit = "asap7"
cells = 64000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the drop limit holds at the peak workload, the bench's measurement window
from_ns = "window_start_ns"
to_ns = "window_end_ns"
macro_mw = { fakeram_256x128 = 2.5, fakeram_256x64 = 0.8, fakeram7_128x64 = 0.8, fakeram7_64x21 = 0.8 }

[[timing.clock]]
name = ["clk"]
modes = ["func", "func_b_off"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "func_b_off"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["rxa_tdata*", "rxa_tkeep*", "rxa_tid*", "rxa_tlast", "rxa_tvalid", "rxb_tdata*", "rxb_tkeep*", "rxb_tid*", "rxb_tlast", "rxb_tvalid"]
modes = ["func", "func_b_off"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["time_count*"]
modes = ["func", "func_b_off"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["tx_*"]
modes = ["func", "func_b_off"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*"]
modes = ["func", "func_b_off"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func", "func_b_off"]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_cycles_per_packet"
max = 12.0

[[goal]]
figure = "throughput_gbps"
value = "1504.0 / (bench_cycles_per_packet * period_clk_ns)"
min = 106.0

[[goal]]
figure = "die_area_um2"
min = 44000.0
max = 45000.0
