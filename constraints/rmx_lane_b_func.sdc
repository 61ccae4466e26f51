set constraints [file dirname [info script]]

# clocks
source $constraints/core_period.sdc
create_clock -name clk -period $core_period [get_ports clk]

# clock gates follow their enables in functional operation
set_case_analysis 0 [get_ports test_mode]
# flops load their functional data
set_case_analysis 0 [get_ports scan_en]

# ports
source $constraints/port_drive.sdc
source /opt/signoff/sdc.tcl
set clk_registers [at_mean_arrival clk]
source $constraints/lane_ports.sdc
source $constraints/lane_scan.sdc
set chain_setup_cycles [expr {int(5000 / $core_period) + 1}]
set chain_hold_cycles [expr {$chain_setup_cycles - 1}]
# with scan_en held at 0 the flops load D, so the chains carry no functional
# data, but the kit's scan flops check SI whatever SE holds; the chain ports
# get the core cycles that cover their 5 ns shift budget with a period to
# spare (6 for setup at 1.000 ns, 5 for hold), and the shift mode times them
# at its own period. the equivalence job proves the
# stitched partition equal to its rtl, which has no scan path, with scan_en
# held at 0, so nothing shifted in reaches a functional register here
set_multicycle_path -setup $chain_setup_cycles -from [get_ports scan_in*]
set_multicycle_path -hold $chain_hold_cycles -from [get_ports scan_in*]
set_multicycle_path -setup $chain_setup_cycles -to [get_ports scan_out*]
set_multicycle_path -hold $chain_hold_cycles -to [get_ports scan_out*]

# margins
source $constraints/margins.sdc
