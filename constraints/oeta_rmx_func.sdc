set constraints [file dirname [info script]]

# clocks
source $constraints/core_period.sdc
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# clock gates follow their enables in functional operation
set_case_analysis 0 [get_ports test_mode]
# flops load their functional data
set_case_analysis 0 [get_ports scan_en]

# ports
source $constraints/port_drive.sdc
source /opt/signoff/sdc.tcl
set clk_registers [at_mean_arrival clk]
set pclk_registers [at_mean_arrival pclk]
source $constraints/top_links.sdc
source $constraints/top_isolate.sdc
source $constraints/top_apb.sdc
source $constraints/top_scan.sdc
set chain_setup_cycles [expr {int(5000 / $core_period) + 1}]
set chain_hold_cycles [expr {$chain_setup_cycles - 1}]
# with scan_en held at 0 the flops load D, so the chains carry no functional
# data, but the kit's scan flops check SI whatever SE holds; the chain ports
# get the core cycles that cover their 5 ns shift budget with a period to
# spare (6 for setup at 1.000 ns, 5 for hold), and the shift mode times them
# at its own period. the equivalence job proves the
# stitched top equal to its rtl, which reads no scan_in, with scan_en held at
# 0, so nothing shifted in reaches a functional register here
set_multicycle_path -setup $chain_setup_cycles -from [get_ports scan_in*]
set_multicycle_path -hold $chain_hold_cycles -from [get_ports scan_in*]
# no one reads the scan outputs in functional operation, where only b_isolate
# reaches them, through the clamps of domain b's chains
set_false_path -to [get_ports scan_out*]

# crossings and resets
source $constraints/top_crossings.sdc

# margins
source $constraints/margins.sdc
