set flow [file dirname [info script]]
set level $::env(LEVEL)
set out $::env(OUT)
source $flow/kit.tcl
set_thread_count 8

read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# fill
# plain fillers only, because decap cells placed after routing can break the
# spacing to wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# the database and def before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out/final.v

# extraction, each corner from one file
set reports $out/reports
file mkdir $reports
drt::check_drc -output_file $reports/drc.rpt
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner_name $corner {
  read_spef -corner $corner_name $out/final.spef
}

# reports
foreach corner_name $corner {
  report_checks -corner $corner_name -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/setup_$corner_name.txt
  report_checks -corner $corner_name -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/hold_$corner_name.txt
}
report_worst_slack -max -digits 1 > $reports/summary.txt
report_tns -digits 1 >> $reports/summary.txt
report_worst_slack -min -digits 1 >> $reports/summary.txt
report_design_area >> $reports/summary.txt
report_clock_skew -digits 1 >> $reports/summary.txt
report_clock_latency -digits 1 >> $reports/summary.txt
# slew and load of every net, the trees of scan_en and test_mode included
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
set_case_analysis 0 [get_ports {scan_en test_mode}]

stage_checks {placement power_grid routed route_violations}
