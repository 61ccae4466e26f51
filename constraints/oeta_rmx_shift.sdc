set constraints [file dirname [info script]]

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# the cam keys' clock gates are open in scan test
set_case_analysis 1 [get_ports test_mode]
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

# scan enable
# scan_en is left free, because it changes between shift and capture: flops
# are timed on D and SI, and the clock gates on their enables and scan_en.
# it reaches the scan flops and clock gates of both clocks, so it has the
# shift budget against each
set scan_enable [get_ports scan_en]
set_input_delay {*}$clk_registers -max 5000 $scan_enable
set_input_delay {*}$clk_registers -min 0 $scan_enable
set_input_delay {*}$pclk_registers -add_delay -max 5000 $scan_enable
set_input_delay {*}$pclk_registers -add_delay -min 0 $scan_enable
# the tester changes scan_en once against each shift clock, and each copy is
# timed at its own clock's registers; a copy that reaches the other clock's
# registers is a crossing, bounded by the shift period in place of the one
# core period of the handshake, which its 5 ns budget alone would exceed
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -through $scan_enable -to [get_clocks pclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -through $scan_enable -to [get_clocks clk]

# crossings and resets
source $constraints/top_crossings.sdc

# margins
source $constraints/margins.sdc
