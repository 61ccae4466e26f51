set flow [file dirname [info script]]
set level $::env(LEVEL)
set out $::env(OUT)
source $flow/kit.tcl
source $flow/query.tcl
set_thread_count 8

read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
# the platform's clock wire value assumes a thin layer; the tree will be on M5
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# slvt only where lvt and rvt leave an end failing
set_dont_use {*_ASAP7_75t_SL}

# global placement
# the target density is the cells' share of the rows with ten points of room
# for repair and the clock tree, and at least 60%, so that logic in sparse
# rows stays close together
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box getDX]) * [$box getDY]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set density [format %.2f [expr {min(0.95, max(0.60, $cell_area / $row_area + 0.10))}]]
puts "rows hold cells at [format %.1f [expr {100 * $cell_area / $row_area}]]%, target density $density"
# timing-driven placement buffers nets too, so the clamps' nets are held first
puts "partition outputs held to their clamps: [hold_partition_outputs]"
# and it removes cells without loads, such as the spare gates' enables
puts "revision cells and spare enables held: [hold_spares]"
global_placement -timing_driven -density $density
write_db $out/4_global.odb
write_def $out/4_global.def

# spare groups, before the chains so that their flops are stitched too
source $flow/spares.tcl

# fanout trees
# the spare groups' clock gates lie all over the die, and so do the clamps
# that b_isolate reaches within its 300 ps budget; repair strung each such net
# into chains of small buffers (1.3 ns to the farthest gate at the top, and
# 80 ps over the isolation budget). Each gets a tree instead: a buffer for
# the loads of each 40 um tile, then one for those buffers in each tile twice
# as wide, up to one buffer amid them all, which a buffer beside the driver
# drives. Buffers that placement put on the net go first. The trees are held
# while repair runs here, which would shrink their buffers and string their
# wires with the smallest buffers again, and are freed for the later repairs
proc um_point {x y} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {double($x) / $units}] [expr {double($y) / $units}]
}
proc buffer_tiles {pins tile name cell location} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set tiles {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    dict lappend tiles [expr {int($x / ($tile * $units))}],[expr {int($y / ($tile * $units))}] $pin
  }
  set inputs {}
  set count 0
  dict for {key loads} $tiles {
    set place $location
    if {$place eq ""} {
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $loads {
        lassign [[$pin getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set place [um_point [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
    }
    set names [lmap pin $loads { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $names] -location $place \
      -buffer_name ${name}_$count -net_name ${name}_net_$count]
    set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
    lappend inputs [$buffer findITerm A]
    incr count
  }
  return $inputs
}
proc loads_past_buffers {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(rebuffer|load_slew|max_length|split)} [$inst getName]]} {
      lassign [loads_past_buffers [[$inst findITerm Y] getNet]] more_loads more_buffers
      lappend loads {*}$more_loads
      lappend buffers $inst {*}$more_buffers
    } else {
      lappend loads $iterm
    }
  }
  list $loads $buffers
}
proc fanout_tree {net name location} {
  lassign [loads_past_buffers $net] loads buffers
  # the clamps are held, and their pins move to the tree only while free
  set held {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      lappend held $inst
      $inst setDoNotTouch 0
    }
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set tile 40
  set cell BUFx4_ASAP7_75t_R
  set levels 0
  while {[llength $loads] > 1} {
    set loads [buffer_tiles $loads $tile ${name}_[incr levels] $cell ""]
    set tile [expr {$tile * 2}]
    set cell BUFx12f_ASAP7_75t_R
  }
  buffer_tiles $loads 100000 ${name}_root $cell $location
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  return [incr levels]
}
foreach enable_cell {u_spare_enable.u_cell u_apb.u_spare_enable.u_cell} {
  set inst [$block findInst $enable_cell]
  if {$inst eq "NULL"} continue
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getITerms]] < 3} continue
  set levels [fanout_tree $net fanout_tree_[string map {. _} [string range $enable_cell 0 end-7]] [um_point {*}[$inst getLocation]]]
  puts "fanout tree of $enable_cell: $levels levels"
}
# isolate inverters
# each clamp's inverter drives all of its gates, and placement left some far
# from them: the offer clamp's inverter, an INVx1 then held with its clamp,
# reached its 25 gates through five slew buffers in a row, 330 ps, and the
# offer registers missed setup by 135 ps. Each inverter moves to the middle
# of its gates and gets a drive for their number before the tree is built
set inverter_sizes {4 INVx2_ASAP7_75t_R 12 INVx3_ASAP7_75t_R 32 INVx5_ASAP7_75t_R 100000 INVx8_ASAP7_75t_R}
foreach inst [$block getInsts] {
  if {![string match u_clamp_*.u_isolate_inv [$inst getName]]} continue
  set gates {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend gates [$iterm getInst] }
  }
  if {[llength $gates] == 0} continue
  set sum_x 0
  set sum_y 0
  foreach gate $gates {
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $gates]}] [expr {$sum_y / [llength $gates]}]
  foreach {most cell} $inverter_sizes {
    if {[llength $gates] <= $most} break
  }
  $inst swapMaster [[ord::get_db] findMaster $cell]
  puts "[$inst getName]: $cell amid [llength $gates] gates"
}
set isolate [$block findBTerm b_isolate]
if {$isolate ne "NULL"} {
  set box [[lindex [$isolate getBPins] 0] getBBox]
  set levels [fanout_tree [$isolate getNet] fanout_tree_isolate [um_point [$box xCenter] [$box yCenter]]]
  puts "fanout tree of b_isolate: $levels levels"
}
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match fanout_tree_* [$inst getName]]} { lappend tree_buffers $inst }
}
proc hold_trees {buffers state} {
  foreach inst $buffers {
    $inst setDoNotTouch $state
    [[$inst findITerm Y] getNet] setDoNotTouch $state
  }
}
hold_trees $tree_buffers 1

# scan chains
# eight clk chains in each domain and the top's one pclk chain, stitched by
# location; the partition's chains leave the top through scan_in and scan_out
# 9 to 16
set scan_chains [dict get {
  rmx_lane_b {clk {0 1 2 3 4 5 6 7}}
  oeta_rmx {clk {0 1 2 3 4 5 6 7} pclk 8}
} $level]
set chain_file $out/scan_chains.txt
source $flow/scan_stitch.tcl

# repair and legalize
estimate_parasitics -placement
# scan_en and test_mode are freed for slew repair: the functional
# constraints hold them at 0, and a net held constant gets no slew
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
hold_trees $tree_buffers 0
detailed_placement
check_placement
write_db $out/5_placed.odb
write_def $out/placed.def
write_verilog -remove_cells {TAPCELL*} $out/placed.v

# reports at the slow corner
set reports $out/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/hold.txt
report_worst_slack -max -digits 1 > $reports/summary.txt
report_tns -digits 1 >> $reports/summary.txt
report_worst_slack -min -digits 1 >> $reports/summary.txt
report_design_area >> $reports/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
check_setup -verbose > $reports/check_setup.txt

# congestion, from a global route that is not kept
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

# the run ends in failure on an unclocked or untimed end, a constraint that
# matched nothing, an illegal cell or macro, or a supply pin off the grid
stage_checks {placement power_grid clocked timed}
