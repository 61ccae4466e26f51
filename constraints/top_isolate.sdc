# the clamps take b_isolate from its pin, and their outputs are captured by clk
# registers in the same cycle
set_input_delay {*}$clk_registers -max 300 [get_ports b_isolate]
set_input_delay {*}$clk_registers -min 0 [get_ports b_isolate]
