set flow [file dirname [info script]]
set level $::env(LEVEL)
set out $::env(OUT)
source $flow/kit.tcl
source $flow/query.tcl
set_thread_count 8

if {[info exists ::env(PLACED_DEF)]} {
  # a def keeps no supply rules, so new cells need the level's again
  read_def $::env(PLACED_DEF)
  source $flow/${level}_supplies.tcl
  puts "spares and revision cells held: [hold_spares]"
} else {
  read_db $::env(PLACED_DB)
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
# the platform's clock wire value assumes a thin layer; the tree is on M5
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# port buffers
# every port that switches meets a buffer first; the tool leaves out the
# inputs that the functional SDC holds constant, so those get theirs by hand
buffer_ports
foreach port {test_mode scan_en} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_port -net_name ${port}_port
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}

# srams off the tree
# the tree builder would put the srams on a macro tree of their own, clocked
# well ahead of the registers that load their inputs, so their clock pins
# wait and join the nearest register branch of their own clock once it stands.
# an sram clocked through its own gate waits with that gate's clock pin
set block [ord::get_db_block]
set sram_clocks {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate ne ""} {
    dict set sram_gates $inst $gate
    set pin [$gate findITerm CLK]
  }
  dict set sram_clocks $inst [$pin getNet]
  $pin disconnect
}

# register gates cloned by location
# a gate whose registers spread over more than 40 um (half the perimeter of
# their box) is split: its registers are cut in two along the longer side of
# the box until each part fits, and each part gets a copy of the gate at its
# centre, on the same clock, enable and test enable. No part goes below eight
# registers
set clone_span [expr {40 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
proc sink_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
proc split_sinks {iterms span} {
  lassign [sink_box $iterms] x0 y0 x1 y1
  if {[llength $iterms] < 16 || ($x1 - $x0) + ($y1 - $y0) <= $span} { return [list $iterms] }
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    set pa [lindex [[$a getInst] getLocation] $axis]
    set pb [lindex [[$b getInst] getLocation] $axis]
    expr {$pa < $pb ? -1 : ($pa > $pb ? 1 : 0)}
  }} $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span] [split_sinks [lrange $sorted $half end] $span]]
}
set gate_count 0
set clone_count 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  if {[[$gate findITerm CLK] getNet] eq "NULL"} continue
  incr gate_count
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  set parts [split_sinks $sinks $clone_span]
  foreach part [lrange $parts 1 end] {
    set clone [odb::dbInst_create $block [$gate getMaster] clkgate_clone_$clone_count]
    set net [odb::dbNet_create $block clknet_gate_clone_$clone_count]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [sink_box $part] x0 y0 x1 y1
    $clone setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $clone setPlacementStatus PLACED
    incr clone_count
  }
}
puts "register gates: $gate_count, copies made for spread registers: $clone_count"
detailed_placement

# tree
# the partition's model carries the latency of its own tree, which the top's
# tree is balanced against
set skew_bound 25
set slew_bound 55
clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L \
  {*}[clock_tree_bounds $skew_bound $slew_bound]
write_db $out/6_tree.odb

# srams onto register branches
# each gets a buffer of its own beside its clock pin, or its own clock gate,
# driven from the net above the leaf nearest that pin under its old clock
# net, so that it is clocked with the registers of that leaf without slowing
# their edges. the gate is slower than the buffer, so it hangs two levels
# higher; one level higher, the partition's srams arrived about 8 ps after the
# registers that write them, and their write data took 381 hold buffers at
# the tree, against 261
set sram_clock_levels 3
proc leaf_nets {net} {
  set leaves {}
  set has_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set has_registers 1
    } elseif {[regexp {^BUFx} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend leaves {*}[leaf_nets $output] }
    }
  }
  if {$has_registers} { lappend leaves $net }
  return $leaves
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
set sram_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set count 0
dict for {sram net} $sram_clocks {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $net] {
    set driver [net_driver $leaf]
    if {$driver eq "" || ![string match BUFx* [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    if {[dict exists $sram_gates $sram]} {
      [[dict get $sram_gates $sram] findITerm CLK] connect $net
    } else {
      $pin connect $net
    }
    puts "[$sram getName] clock on [$net getName], no register leaf found"
    continue
  }
  set parent [[$best findITerm A] getNet]
  for {set up 1} {$up < $sram_clock_levels} {incr up} {
    set upper [net_driver $parent]
    if {$upper eq "" || ![string match BUFx* [[$upper getMaster] getName]]} break
    set parent [[$upper findITerm A] getNet]
  }
  set box [$sram getBBox]
  set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  if {[dict exists $sram_gates $sram]} {
    # the sram's own gate takes the place of its clock buffer, at the
    # buffer's strength, since the smallest gate drove the macro's clock pin
    # with a 385 ps edge and 196 ps of delay
    set buffer [dict get $sram_gates $sram]
    $buffer swapMaster $sram_gate_master
    [$buffer findITerm CLK] connect $parent
    [[$buffer findITerm GCLK] getNet] setSigType CLOCK
  } else {
    set branch [odb::dbNet_create $block clknet_sram_$count]
    $branch setSigType CLOCK
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$count]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $branch
    $pin connect $branch
  }
  $buffer setLocation [expr {$pin_x + $side * 2000}] [expr {$pin_y - $pin_y % 270}]
  $buffer setPlacementStatus PLACED
  puts "[$sram getName] clock from [$parent getName], beside [$best getName], [format %.1f [microns $best_distance]] um away"
  incr count
}
global_connect
detailed_placement

# constraints again, with port budgets from the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $out/skew_tree.txt

# repair
# hold gets a margin for the top's flat timing and for the fast corner's
# extraction to come
puts "partition outputs held to their clamps: [hold_partition_outputs]"
# scan_en and test_mode are freed for slew repair: the functional
# constraints hold them at 0, and a net held constant gets no slew
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 10
# the delay cells serve hold alone, where each holds about twice a small
# buffer's delay in less area
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 15
set_dont_use {HB*xp67_ASAP7_75t_*}
detailed_placement
check_placement
write_db $out/6_cts.odb
write_def $out/6_cts.def
write_verilog -remove_cells {TAPCELL*} $out/6_cts.v

# reports
set reports $out/reports
file mkdir $reports
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/skew.txt
report_clock_latency -digits 1 > $reports/latency.txt
foreach corner_name $corner {
  report_checks -corner $corner_name -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/setup_$corner_name.txt
  report_checks -corner $corner_name -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/hold_$corner_name.txt
}
report_worst_slack -max -digits 1 > $reports/summary.txt
report_tns -digits 1 >> $reports/summary.txt
report_worst_slack -min -digits 1 >> $reports/summary.txt
report_design_area >> $reports/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

stage_checks {placement power_grid}
