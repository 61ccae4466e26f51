# requester
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$pclk_registers -max 5000 $apb_inputs
set_input_delay {*}$pclk_registers -min 0 $apb_inputs

# completer
set apb_outputs [get_ports {prdata* pready pslverr}]
set_output_delay {*}$pclk_registers -max 5000 $apb_outputs
set_output_delay {*}$pclk_registers -min 0 $apb_outputs
