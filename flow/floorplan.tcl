set flow [file dirname [info script]]
set level $::env(LEVEL)
set out $::env(OUT)
source $flow/kit.tcl
source $flow/query.tcl
set_thread_count 8

read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)
source $platform/setRC.tcl

# outline, macros, pins and taps
source $flow/${level}_floorplan.tcl
write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def

# power grid
source $flow/${level}_grid.tcl
write_db $out/2_grid.odb
write_def $out/2_grid.def

# scan flops
source $flow/scan_swap.tcl
write_db $out/3_scan.odb
write_def $out/3_scan.def
