set constraints [file dirname [info script]]

# clocks
create_clock -name clk -period 10000 [get_ports clk]

# every clock gate is open in scan test
set_case_analysis 1 [get_ports test_mode]
# every flop loads its scan input
set_case_analysis 1 [get_ports scan_en]

# ports
source $constraints/core_period.sdc
source $constraints/port_drive.sdc
source /opt/signoff/sdc.tcl
set clk_registers [at_mean_arrival clk]
source $constraints/lane_ports.sdc
source $constraints/lane_scan.sdc

# margins
source $constraints/margins.sdc
