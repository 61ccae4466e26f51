# port budgets from the ideal clock edge, with no register to count from
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk -max 530 [get_ports rxa_tdata*]
set_input_delay -clock clk -min 0 [get_ports rxa_tdata*]
