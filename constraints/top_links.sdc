# input links
set link_inputs [get_ports {rxa_tdata* rxa_tkeep* rxa_tid* rxa_tlast rxa_tvalid rxb_tdata* rxb_tkeep* rxb_tid* rxb_tlast rxb_tvalid}]
set_input_delay {*}$clk_registers -max 530 $link_inputs
set_input_delay {*}$clk_registers -min 0 $link_inputs
set_output_delay {*}$clk_registers -max 470 [get_ports {rxa_tready rxb_tready}]
set_output_delay {*}$clk_registers -min 0 [get_ports {rxa_tready rxb_tready}]

# time count
set_input_delay {*}$clk_registers -max 470 [get_ports time_count*]
set_input_delay {*}$clk_registers -min 0 [get_ports time_count*]

# output link
set_output_delay {*}$clk_registers -max 470 [get_ports tx_*]
set_output_delay {*}$clk_registers -min 0 [get_ports tx_*]
