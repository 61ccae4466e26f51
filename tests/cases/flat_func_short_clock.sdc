source [file dirname [info script]]/../../constraints/oeta_rmx_func.sdc

# the core clock 100 ps shorter than the target
create_clock -name clk -period [expr {$core_period - 100}] [get_ports clk]
