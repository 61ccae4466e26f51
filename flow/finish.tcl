set flow [file dirname [info script]]
set level $::env(LEVEL)
set out $::env(OUT)
source $flow/kit.tcl
set_thread_count 8

source $flow/query.tcl
read_db $::env(ROUTED_DB)
puts "partition outputs held to their clamps: [hold_partition_outputs]"
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# hold on the extracted wires
# the global routes' margin does not cover every end once the wires are
# extracted (the top's link inputs lost up to 12 ps at FF), so ends still
# under the margin get delay cells on the routed database, and only the nets
# that those cells split are routed again. The top's margin is wider, since
# sign-off read its link inputs up to 8 ps worse than this extraction at FF
set reports $out/reports
file mkdir $reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/routed.spef
foreach corner_name $corner {
  read_spef -corner $corner_name $out/routed.spef
}
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
unset_dont_use [lmap vt {R L} { string cat HB*xp67_ASAP7_75t_ $vt }]
global_route -start_incremental
if {$level eq "oeta_rmx"} {
  repair_timing -hold -hold_margin 14 -setup_margin 5 {*}[hold_repair_options]
} else {
  repair_timing -hold -hold_margin 5 -setup_margin 30
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
puts "hold cells added on the routed database: [llength $added]"
if {[llength $added] > 0} {
  # only the new cells move
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $added {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set rerouted [dict create]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "nets routed again: [dict size $rerouted]"
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
} else {
  global_route -end_incremental
}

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
