set flow [file dirname [info script]]
set out $::env(OUT)
source $flow/kit.tcl
source $flow/query.tcl
set_thread_count 8

read_db $::env(CTS_DB)
puts "partition outputs held to their clamps: [hold_partition_outputs]"
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# slvt only where lvt and rvt leave an end failing
set_dont_use {*_ASAP7_75t_SL}

# global route and repair on its wires
global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
# slew and load with a margin on the routed wires. The functional constraints
# hold scan_en and test_mode at 0, and a net held constant gets no slew, so
# their trees are freed for this repair: sign-off reads their slews in every
# mode
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
# the partition's paths read up to 15 ps slower in the flat timing of both
# levels than in the partition alone (the extraction scaled for SS, and the
# layout tool's delay term for inputs that switch together), so the partition
# keeps that much more in hand than the top; in ps
set setup_margin [dict get {rmx_lane_b 30 oeta_rmx 5} $::env(LEVEL)]
repair_setup_lvt_first $setup_margin
unset_dont_use [lmap vt {R L} { string cat HB*xp67_ASAP7_75t_ $vt }]
# scan_en's tree is repaired for hold as the shift mode times it, from 0 at
# the registers' mean clock arrival of each clock, since the functional
# constraints hold it at 0 and leave it untimed; it gets no latest arrival
# here, so its setup at the shift period is left to sign-off
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
foreach clock [all_clocks] {
  set_input_delay {*}[at_mean_arrival [get_name $clock]] -add_delay -min 0 $scan_enable
}
# the top pads only the ends under its margin, since padding the rest too
# took 857 cells for 320 failing ends; the wider margin covers what
# extraction takes from the global routes, 5.5 ps at FF
if {$::env(LEVEL) eq "oeta_rmx"} {
  repair_timing -hold -hold_margin 12 {*}[hold_repair_options]
} else {
  repair_timing -hold -hold_margin 7
}
set_case_analysis 0 $scan_enable
set_dont_use {HB*xp67_ASAP7_75t_*}
# cells on paths with slack to spare are sized down, which took 42 um2 from
# the top at global route for 4 ps of its worst slack; the partition keeps
# 15 ps more for the flat timing of both levels
set recover_margin [dict get {rmx_lane_b 50 oeta_rmx 35} $::env(LEVEL)]
repair_timing -recover_power 100 -setup_margin $recover_margin
detailed_placement
check_placement
global_route -congestion_report_file $out/congestion.rpt -verbose

# ends under the margin on the final global routes
# legalizing the hold buffers and a new global route moved the partition's
# write data to bank 0 from 31.7 ps to -38.3 ps; threshold swaps alone keep
# every cell where it is and the routes as they are
estimate_parasitics -global_routing
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
set_dont_use {*_ASAP7_75t_SL}
write_db $out/7_groute.odb

set reports $out/reports
file mkdir $reports
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/groute_summary.txt
report_tns -digits 1 >> $reports/groute_summary.txt
report_worst_slack -min -digits 1 >> $reports/groute_summary.txt
report_design_area >> $reports/groute_summary.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/groute_setup.txt

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
write_db $out/8_route.odb
write_def $out/8_route.def
write_verilog -remove_cells {TAPCELL*} $out/8_route.v

stage_checks {placement power_grid routed route_violations}
