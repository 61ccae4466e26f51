set constraints [file dirname [info script]]

# clocks
create_clock -name clk -period 1176 [get_ports clk]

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

# margins
source $constraints/margins.sdc
