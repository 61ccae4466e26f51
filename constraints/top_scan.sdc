# scan chains 0 to 7 and 9 to 16 shift on clk, chain 8 on pclk
set pclk_chain 8
set clk_chains {}
for {set chain 0} {$chain <= 16} {incr chain} {
  if {$chain != $pclk_chain} { lappend clk_chains $chain }
}
set clk_scan_in [get_ports [lmap chain $clk_chains { string cat scan_in\[ $chain \] }]]
set clk_scan_out [get_ports [lmap chain $clk_chains { string cat scan_out\[ $chain \] }]]
set pclk_scan_in [get_ports scan_in\[$pclk_chain\]]
set pclk_scan_out [get_ports scan_out\[$pclk_chain\]]

set_input_delay {*}$clk_registers -max 5000 $clk_scan_in
set_input_delay {*}$clk_registers -min 0 $clk_scan_in
set_output_delay {*}$clk_registers -max 5000 $clk_scan_out
set_output_delay {*}$clk_registers -min 0 $clk_scan_out
set_input_delay {*}$pclk_registers -max 5000 $pclk_scan_in
set_input_delay {*}$pclk_registers -min 0 $pclk_scan_in
set_output_delay {*}$pclk_registers -max 5000 $pclk_scan_out
set_output_delay {*}$pclk_registers -min 0 $pclk_scan_out
