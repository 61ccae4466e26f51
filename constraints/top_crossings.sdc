# clk to pclk
# the apb handshake and its held data cross through two-flop synchronizers, so
# the bound is one core period rather than a relation between the clocks
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# hold has no meaning between asynchronous clocks; the bound above stays
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# pclk to clk
# same handshake in the other direction, bounded by one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# hold has no meaning between asynchronous clocks; the bound above stays
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
# rst_n and presetn assert at any time and reach only reset synchronizers,
# whose release is bounded by one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# assertion is asynchronous, so hold at the synchronizers is not checked
set_false_path -hold -from [get_ports {rst_n presetn}]
