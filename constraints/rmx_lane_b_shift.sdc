set constraints [file dirname [info script]]

# clocks
create_clock -name clk -period 10000 [get_ports clk]

# the cam keys' clock gates are open in scan test
set_case_analysis 1 [get_ports test_mode]

# ports
source $constraints/core_period.sdc
source $constraints/port_drive.sdc
source /opt/signoff/sdc.tcl
set clk_registers [at_mean_arrival clk]
source $constraints/lane_ports.sdc
source $constraints/lane_scan.sdc

# scan enable
# scan_en is left free, because it changes between shift and capture: flops
# are timed on D and SI, and the clock gates on their enables and scan_en.
# it has half the shift period on each side of the partition edge, as the
# chains have
set_input_delay {*}$clk_registers -max 5000 [get_ports scan_en]
set_input_delay {*}$clk_registers -min 0 [get_ports scan_en]

# margins
source $constraints/margins.sdc
