kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M7"

[power]
# the drop limit holds at the peak workload, the bench's measurement window
from_ns = "window_start_ns"
to_ns = "window_end_ns"
macro_mw = { fakeram_256x128 = 2.5, fakeram_256x64 = 0.8, fakeram7_128x64 = 0.8, fakeram7_64x21 = 0.8 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]
