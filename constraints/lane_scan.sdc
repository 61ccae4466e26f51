# scan chains, with half the shift period on each side of the partition edge
set_input_delay {*}$clk_registers -max 5000 [get_ports scan_in*]
set_input_delay {*}$clk_registers -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_registers -max 5000 [get_ports scan_out*]
set_output_delay {*}$clk_registers -min 0 [get_ports scan_out*]
