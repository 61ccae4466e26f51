# every functional port is registered on both sides of the partition edge,
# so each side has half the core period; the spare crossings take the same
# budget, so that a fix across them is registered on both sides too
set lane_budget [expr {$core_period / 2}]

# inputs
set lane_inputs [get_ports {rst rx_valid rx_data* rx_keep* rx_tid* rx_last arrival_ref* slot_cycle* slot_sample* grant cfg_req cfg_write cfg_addr* cfg_wdata* bist_start spare_in*}]
set_input_delay {*}$clk_registers -max $lane_budget $lane_inputs
set_input_delay {*}$clk_registers -min 0 $lane_inputs

# outputs
set lane_outputs [get_ports {rx_ready offer_valid offer_key* beat_data* pcr_valid offset_base* offset_ext* cfg_rdata* ev_* bist_busy bist_done bist_fail spare_out*}]
set_output_delay {*}$clk_registers -max $lane_budget $lane_outputs
set_output_delay {*}$clk_registers -min 0 $lane_outputs
