# words: LEVEL OUT_DIR SDC VTS BLACKBOXES BLACKBOX_LIBS RTL_FILES..
lassign $argv level out sdc vts boxes box_libs
set rtl_files [lrange $argv 6 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out
set_thread_count 8

# libraries, slow corner, standard cells first for the units
foreach vt $vts {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
foreach sram {fakeram7_64x21 fakeram7_128x64 fakeram_256x64 fakeram_256x128} {
  read_liberty $lib_dir/$sram.lib
}
foreach box_lib $box_libs {
  read_liberty $box_lib
}

# cells
# DFFHQx4 has no scan twin, so every register maps to DFFHQN and is swapped after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_tie_cells -per_port -z_outputs
set_design_rules -same_polarity -keep_tap_names

# registers stay as written, so that checks pair them with the rtl by name
set_register_policy keep
set_keep_registers

# design
# a hardened partition is read as its timing view, in place of its rtl
set box_options {}
foreach box $boxes {
  lappend box_options -blackbox $box
}
read_rtl -top $level -ignore_assertions {*}$box_options {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
write_netlist $out/synth.v
write_reference $out/reference.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
