set constraints [file dirname [info script]]

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# every clock gate is open in scan test
set_case_analysis 1 [get_ports test_mode]
# every flop loads its scan input
set_case_analysis 1 [get_ports scan_en]
# domain b is powered and its chains leave through open clamps
set_case_analysis 0 [get_ports b_isolate]

# ports
source $constraints/core_period.sdc
source $constraints/port_drive.sdc
source /opt/signoff/sdc.tcl
set clk_registers [at_mean_arrival clk]
set pclk_registers [at_mean_arrival pclk]
source $constraints/top_links.sdc
source $constraints/top_apb.sdc
source $constraints/top_scan.sdc

# crossings and resets
source $constraints/top_crossings.sdc

# margins
source $constraints/margins.sdc
