set flow [file dirname [info script]]
set out $::env(OUT)
set lane $::env(ECO_LANE)
source $flow/kit.tcl
source $flow/query.tcl
set_thread_count 8

read_db $::env(START_DB)
puts "partition outputs held to their clamps: [hold_partition_outputs]"
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports

# timing on extracted wires, each corner from one file
proc extracted_timing {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner_name $::corner {
    read_spef -corner $corner_name $spef
  }
}

proc summary {file} {
  report_worst_slack -max -digits 1 > $file
  report_tns -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_design_area >> $file
}

extracted_timing $out/start.spef
summary $reports/start_summary.txt

# fill comes out, so that the new cells find free sites; finish puts it back
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# routes of the start, which the session of edits below updates
global_route -congestion_report_file $reports/congestion_start.rpt -verbose
global_route -start_incremental

# netlist edits
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc pin_net {name pin} {
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} { error "$name/$pin is not connected" }
  return $net
}

# a new cell and its connections, given as pin and net pairs; each cell is
# kept with the existing cells that it reads or drives, for its placement
set new_cells {}
proc eco_cell {name master_name connections} {
  global new_cells
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} { error "cell $name exists" }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend new_cells $inst
  return $inst
}

proc eco_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  if {$net eq "NULL"} { error "net $name exists" }
  return $net
}

set rst_n [pin_net $lane.rst_entry\$_DFF_P_ QN]
set start_n [pin_net $lane.bist_start_entry\$_SDFF_PP0_ QN]
set busy_n [pin_net $lane.u_mbist.busy\$_SDFFE_PP0P_ QN]
set write_n [pin_net $lane.access_write\$_SDFF_PP0_ QN]
set address_n {}
foreach flop [list access_valid access_space\[1\] access_space\[0\] access_index\[5\] access_index\[4\] \
    access_index\[3\] access_index\[2\] access_index\[1\] access_index\[0\]] {
  lappend address_n [pin_net $lane.$flop\$_SDFF_PP0_ QN]
}

# every flop takes the clock and scan enable of the flop that it sits beside;
# its name keeps the synthesis's escaped brackets, as the start's flops do
proc eco_flop {name output_name neighbour data} {
  set flop [eco_cell [string map {[ \\[ ] \\]} $name] SDFHx1_ASAP7_75t_R [list D $data]]
  foreach pin {CLK SE} {
    [$flop findITerm $pin] connect [pin_net $neighbour $pin]
  }
  set output [eco_net $output_name]
  [$flop findITerm QN] connect $output
  return $flop
}

# clear of the failure bits: lane reset, or the test's start while idle
set prefix eco_[string map {. _} $lane]
set busy [eco_net ${prefix}_busy]
eco_cell ${prefix}_busy_inv INVx1_ASAP7_75t_R [list A $busy_n Y $busy]
set clear [eco_net ${prefix}_clear]
eco_cell ${prefix}_clear OAI21x1_ASAP7_75t_R [list A1 $start_n A2 $busy B $rst_n Y $clear]

# one sticky bit for each memory's compare register
set fail_n {}
for {set bit 0} {$bit < 7} {incr bit} {
  set next [eco_net ${prefix}_fail_map_next_$bit]
  set flop [eco_flop $lane.u_mbist.fail_map\[$bit\]\$_SDFF_PP0_ ${prefix}_fail_map_q_$bit \
    $lane.u_mbist.mismatch\[$bit\]\$_SDFF_PP0_ $next]
  set output [[$flop findITerm QN] getNet]
  eco_cell ${prefix}_fail_map_$bit AOI21x1_ASAP7_75t_R \
    [list A1 $output A2 [pin_net $lane.u_mbist.mismatch\[$bit\]\$_SDFF_PP0_ QN] B $clear Y $next]
  lappend fail_n $output
}

# read of the window's last word, outside lane reset
set lane_reset [eco_net ${prefix}_lane_reset]
eco_cell ${prefix}_lane_reset NAND2x1_ASAP7_75t_R [list A $rst_n B $busy_n Y $lane_reset]
set high_miss [eco_net ${prefix}_read_high]
eco_cell ${prefix}_read_high OR5x1_ASAP7_75t_R \
  [list A [lindex $address_n 0] B [lindex $address_n 1] C [lindex $address_n 2] D [lindex $address_n 3] \
    E [lindex $address_n 4] Y $high_miss]
set low_miss [eco_net ${prefix}_read_low]
eco_cell ${prefix}_read_low OR4x1_ASAP7_75t_R \
  [list A [lindex $address_n 5] B [lindex $address_n 6] C [lindex $address_n 7] D [lindex $address_n 8] Y $low_miss]
set blocked [eco_net ${prefix}_read_blocked]
eco_cell ${prefix}_read_blocked NAND3x1_ASAP7_75t_R [list A $write_n B $rst_n C $busy_n Y $blocked]
set read_next [eco_net ${prefix}_read_next]
eco_cell ${prefix}_read NOR3x1_ASAP7_75t_R [list A $high_miss B $low_miss C $blocked Y $read_next]
set read_flop [eco_flop $lane.fails_read\$_SDFF_PP0_ ${prefix}_read_q $lane.cfg_rdata\[0\]\$_SDFF_PP0_ $read_next]
set read_idle [eco_net ${prefix}_read_idle]
eco_cell ${prefix}_read_idle OR2x2_ASAP7_75t_R [list A [[$read_flop findITerm QN] getNet] B $lane_reset Y $read_idle]

# the bits join the read data ahead of its register
for {set bit 0} {$bit < 7} {incr bit} {
  set data_flop [find_inst $lane.cfg_rdata\[$bit\]\$_SDFF_PP0_]
  set data_pin [$data_flop findITerm D]
  set old_data [$data_pin getNet]
  set fail_data [eco_net ${prefix}_fail_data_$bit]
  eco_cell ${prefix}_fail_data_$bit NOR2x1_ASAP7_75t_R [list A $read_idle B [lindex $fail_n $bit] Y $fail_data]
  set new_data [eco_net ${prefix}_read_data_$bit]
  $data_pin disconnect
  $data_pin connect $new_data
  eco_cell ${prefix}_read_data_$bit OR2x2_ASAP7_75t_R [list A $old_data B $fail_data Y $new_data]
}
global_connect
puts "eco cells added: [llength $new_cells]"

# placement
# each new cell starts at the mean place of the existing cells on its
# nets, clock, scan enable and reset trees left out, and the legalizer then
# moves only new cells, since every start cell is held where it stands
proc anchor_of {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getName] in {CLK SE}} continue
    if {[llength [$net getITerms]] > 24} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed $other_inst]} continue
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} { return {} }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# cells whose nets reach only new cells wait for those to be placed
set placed {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells} { dict set placed $inst 1 }
}
set unplaced $new_cells
while {[llength $unplaced] > 0} {
  set waiting {}
  set anchors {}
  foreach inst $unplaced {
    set anchor [anchor_of $inst $placed]
    if {$anchor eq {}} { lappend waiting $inst; continue }
    lappend anchors $inst $anchor
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "new cells with no placed neighbour: [lmap inst $waiting { $inst getName }]"
  }
  foreach {inst anchor} $anchors {
    $inst setLocation {*}$anchor
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
  set unplaced $waiting
}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
check_placement

# scan
# the new flops join the chain of their clock whose flop lies nearest to
# them, in order of distance, after that flop
set chain_lines [split [string trimright [read [open $::env(START_CHAINS)]] "\n"] "\n"]
set new_flops [lsearch -all -inline -regexp [lmap inst $new_cells { $inst getName }] {\$_SDFF_PP0_$}]
set xs {}
set ys {}
foreach name $new_flops {
  lassign [[find_inst $name] getLocation] x y
  lappend xs $x
  lappend ys $y
}
set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set best {}
set best_distance {}
set chain_clock {}
for {set index 0} {$index < [llength $chain_lines] - 1} {incr index} {
  set line [lindex $chain_lines $index]
  set next_line [lindex $chain_lines [expr {$index + 1}]]
  regexp {^chain \d+ clock (\S+)} $line -> chain_clock
  if {$chain_clock ne "clk" || [string match chain* $line] || [string match chain* $next_line]} continue
  set name [string map {\\ {}} [lindex [string trim $line] 0]]
  lassign [[find_inst $name] getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$best eq {} || $distance < $best_distance} {
    set best $index
    set best_distance $distance
  }
}
if {$best eq {}} { error "no chain of clk to join" }
set after [string map {\\ {}} [lindex [string trim [lindex $chain_lines $best]] 0]]
set before [string map {\\ {}} [lindex [string trim [lindex $chain_lines [expr {$best + 1}]]] 0]]
set order {}
lassign [[find_inst $after] getLocation] x y
set left $new_flops
while {[llength $left] > 0} {
  set nearest {}
  foreach name $left {
    lassign [[find_inst $name] getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq {} || $distance < $nearest_distance} {
      set nearest $name
      set nearest_distance $distance
    }
  }
  lappend order $nearest
  set left [lsearch -all -inline -exact -not $left $nearest]
  lassign [[find_inst $nearest] getLocation] x y
}
set scan_pin [[find_inst $before] findITerm SI]
set scan_net [$scan_pin getNet]
$scan_pin disconnect
foreach name $order {
  [[find_inst $name] findITerm SI] connect $scan_net
  set scan_net [[[find_inst $name] findITerm QN] getNet]
}
$scan_pin connect $scan_net
puts "scan: [llength $order] flops between $after and $before"

# the chain list with the new flops, and the length of their chain
set chain_file [open $out/scan_chains.txt w]
set header_index 0
for {set index 0} {$index < [llength $chain_lines]} {incr index} {
  if {[string match chain* [lindex $chain_lines $index]]} { set header_index $index }
  if {$index == $best} break
}
for {set index 0} {$index < [llength $chain_lines]} {incr index} {
  set line [lindex $chain_lines $index]
  if {$index == $header_index} {
    regexp {length (\d+)} $line -> length
    set line [regsub {length \d+} $line "length [expr {$length + [llength $order]}]"]
  }
  puts $chain_file $line
  if {$index == $best} {
    foreach name $order {
      puts $chain_file "  $name"
    }
  }
}
close $chain_file

# route of the edits, then repair on extracted wires: slew, load and fanout
# wherever they break a limit, setup where it fell under 5 ps and hold where
# it fell under 8 ps. Hold repair runs only then, because it would also pad
# narrow hold ends of the start, which sign-off passed
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt -verbose
detailed_route -output_drc $reports/route_drc_edit.rpt -verbose 1
extracted_timing $out/edit.spef
summary $reports/edit_summary.txt
set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
puts "after the edits: setup [format %.1f $setup_worst] ps, hold [format %.1f $hold_worst] ps"
global_route -start_incremental

# the repair keeps to the nets that the edits touched: the start's nets met
# sign-off's limits, and the tool's own rules for long wires and for wires
# at hardened blocks would buffer some of them too
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set touched 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_names [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {!$touched} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design
foreach net $held {
  $net setDoNotTouch 0
}
if {$setup_worst < 5} {
  repair_timing -setup -setup_margin 5 -skip_cell_moves -skip_remap -skip_gate_cloning
}
if {$hold_worst < 8} {
  repair_timing -hold -hold_margin 8 -skip_cell_moves
}
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt -verbose
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# start cells go back to their own placement status
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
write_db $out/8_route.odb

extracted_timing $out/eco.spef
summary $reports/eco_summary.txt
set added [expr {[llength [$block getInsts]] - [dict size $start_status]}]
puts "cells: [dict size $start_status] at the start without fill, $added added"

stage_checks {placement power_grid routed route_violations}
