set flow [file dirname [info script]]
set out $::env(OUT)
source $flow/kit.tcl
set_thread_count 8

read_db $::env(PLACED_DB)
set port_drive_off 1
# a routed block is timed with its tree and extracted wires, a placed one
# with ideal clocks and estimates
set routed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
set ::clock_tree_built $routed
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# one corner a session, so that the fast view keeps its own clock to output
set corner_name [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name rmx_lane_b_$corner_name -cell_name rmx_lane_b $out/rmx_lane_b_$corner_name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/rmx_lane_b.lef
}
