# words: level, and out for the list of groups
set block [ord::get_db_block]
set units_per_um [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::units_per_um)}] }

# the group
set group_cells {
  inv INVx1 2  buf BUFx2 2  nand2 NAND2x1 2  nor2 NOR2x1 2  aoi21 AOI21x1 2
  oai21 OAI21x1 2  nand3 NAND3x1 1  nor3 NOR3x1 1  xor2 XOR2x2 1  ao22 AO22x1 1
  delay HB1xp67 1
}
set spare_settings [dict get {
  rmx_lane_b {prefix spare_lane_b enable u_spare_enable.u_cell units {
    configuration {u_lane_b.cfg_*_entry* u_lane_b.access_* u_lane_b.cfg_rdata*}
    memory_test {u_lane_b.u_mbist.*}
  }}
  oeta_rmx {prefix spare_top enable u_spare_enable.u_cell pclk_enable u_apb.u_spare_enable.u_cell units {
    registers {u_regs.*}
    configuration {u_lane_a.cfg_*_entry* u_lane_a.access_* u_lane_a.cfg_rdata*}
    memory_test {u_lane_a.u_mbist.*}
    scheduler {u_sched.decision_* u_sched.grant_*}
    output {u_out.*}
  }}
} $level]
set prefix [dict get $spare_settings prefix]

# free places
# every macro and the partition, with a halo, and a margin inside the core
set halo [um 2.0]
set edge [um 3.0]
set core [$block getCoreArea]
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc is_free {x y} {
  global core edge blocked
  if {$x < [$core xMin] + $edge || $x > [$core xMax] - $edge || $y < [$core yMin] + $edge || $y > [$core yMax] - $edge} {
    return 0
  }
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
  }
  return 1
}
proc nearest_free {x y} {
  if {[is_free $x $y]} { return [list $x $y] }
  set step [um 0.5]
  for {set ring 1} {$ring <= 400} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      set dy [expr {$ring - abs($dx)}]
      foreach sy [lsort -unique [list $dy [expr {-$dy}]]] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $sy * $step}]
        if {[is_free $px $py]} { return [list $px $py] }
      }
    }
  }
  error "no free place within 200 um of [expr {$x / $::units_per_um}] [expr {$y / $::units_per_um}]"
}

# standard cells of the domain
# global placement leaves some cells over macros, where legalization will
# take them beside the macro's halo, so they count from there
proc over_macro {x y} {
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $box }
  }
  return ""
}
set cell_x {}
set cell_y {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  lassign [$inst getLocation] x y
  set box [over_macro $x $y]
  if {$box ne ""} {
    lassign $box x0 y0 x1 y1
    set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
    set move [lindex [lsort -integer -index 2 [lmap m $moves { list {*}$m [expr {abs([lindex $m 0]) + abs([lindex $m 1])}] }]] 0]
    set x [expr {$x + [lindex $move 0]}]
    set y [expr {$y + [lindex $move 1]}]
  }
  lappend cell_x $x
  lappend cell_y $y
}

# places where repair may add cells later: free places within 6 um of a
# cell, on a 2 um grid
set bin [um 2]
set occupied {}
foreach x $cell_x y $cell_y {
  dict set occupied [expr {$x / $bin}],[expr {$y / $bin}] 1
}
set near_cells {}
foreach key [dict keys $occupied] {
  lassign [split $key ,] bx by
  for {set dx -3} {$dx <= 3} {incr dx} {
    for {set dy -3} {$dy <= 3} {incr dy} {
      dict set near_cells [expr {$bx + $dx}],[expr {$by + $dy}] 1
    }
  }
}
set place_x {}
set place_y {}
foreach key [dict keys $near_cells] {
  lassign [split $key ,] bx by
  set x [expr {$bx * $bin + $bin / 2}]
  set y [expr {$by * $bin + $bin / 2}]
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} continue
  if {[over_macro $x $y] ne ""} continue
  lappend place_x $x
  lappend place_y $y
}

# grid
set points {}
set merge [um 8.0]
proc add_point {x y} {
  global points merge
  lassign [nearest_free $x $y] x y
  foreach point $points {
    lassign $point px py
    if {abs($px - $x) + abs($py - $y) < $merge} { return 0 }
  }
  lappend points [list $x $y]
  return 1
}

# a diamond lattice, rows 26 um apart with points 52 um apart, every other row
# shifted by half a pitch, leaves no place more than 26 um from a point
set first_row [dict get {rmx_lane_b 6.5 oeta_rmx 13} $level]
set row 0
for {set y [expr {[$core yMin] + [um $first_row]}]} {$y < [$core yMax]} {set y [expr {$y + [um 26]}]} {
  set shift [expr {$row % 2 ? [um 26] : 0}]
  for {set x [expr {[$core xMin] + [um 13] + $shift}]} {$x < [$core xMax]} {set x [expr {$x + [um 52]}]} {
    add_point $x $y
  }
  incr row
}
set grid_count [llength $points]

# fill
# where macros break the lattice, a group goes to the free place nearest the
# median of what is out of reach around the farthest cell or place, until
# every cell is within 27 um and every place near a cell within 29 um. the
# check allows 30: the margins cover the cells that repair adds and a group's
# cells spreading in legalization
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc nearest_group {xs ys} {
  global points
  set distances {}
  foreach x $xs y $ys {
    set best inf
    foreach point $points {
      lassign $point px py
      set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
    lappend distances $best
  }
  return $distances
}
set targets [list [list $cell_x $cell_y [nearest_group $cell_x $cell_y] [um 27]] \
  [list $place_x $place_y [nearest_group $place_x $place_y] [um 29]]]
while {1} {
  set worst ""
  set worst_excess 0
  foreach target $targets {
    lassign $target xs ys distances limit
    set index 0
    foreach distance $distances {
      if {$distance - $limit > $worst_excess} {
        set worst [list $target $index]
        set worst_excess [expr {$distance - $limit}]
      }
      incr index
    }
  }
  if {$worst eq ""} break
  lassign $worst target index
  lassign $target xs ys distances limit
  set wx [lindex $xs $index]
  set wy [lindex $ys $index]
  set near_x {}
  set near_y {}
  foreach x $xs y $ys distance $distances {
    if {$distance > $limit && abs($x - $wx) + abs($y - $wy) <= $limit} {
      lappend near_x $x
      lappend near_y $y
    }
  }
  lassign [nearest_free [median $near_x] [median $near_y]] px py
  if {abs($px - $wx) + abs($py - $wy) > $limit} {
    lassign [nearest_free $wx $wy] px py
  }
  lappend points [list $px $py]
  set updated {}
  foreach target $targets {
    lassign $target xs ys distances limit
    set new_distances {}
    foreach x $xs y $ys distance $distances {
      lappend new_distances [expr {min($distance, abs($px - $x) + abs($py - $y))}]
    }
    lappend updated [list $xs $ys $new_distances $limit]
  }
  set targets $updated
}
set fill_count [expr {[llength $points] - $grid_count}]

# denser areas
# four groups within reach of each unit where fixes are likeliest, the unit
# taken at the mean position of its registers
proc register_mean {patterns} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] && ![string match DFF* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
        break
      }
    }
  }
  if {$count == 0} { error "no registers match $patterns" }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set reach [um 26]
proc groups_near {x y} {
  global points reach
  set count 0
  foreach point $points {
    lassign $point px py
    if {abs($px - $x) + abs($py - $y) <= $reach} { incr count }
  }
  return $count
}
set dense_count 0
set unit_lines {}
dict for {unit patterns} [dict get $spare_settings units] {
  lassign [register_mean $patterns] ux uy
  lassign [nearest_free $ux $uy] ux uy
  set offsets {}
  foreach radius {12 18 24} {
    set half [expr {$radius / 2}]
    lappend offsets [list $half $half] [list -$half $half] [list $half -$half] [list -$half -$half] \
      [list $radius 0] [list -$radius 0] [list 0 $radius] [list 0 -$radius]
  }
  foreach offset $offsets {
    if {[groups_near $ux $uy] >= 4} break
    lassign $offset dx dy
    lassign [nearest_free [expr {$ux + [um $dx]}] [expr {$uy + [um $dy]}]] px py
    if {abs($px - $ux) + abs($py - $uy) > $reach} continue
    if {[add_point $px $py]} { incr dense_count }
  }
  set near [groups_near $ux $uy]
  if {$near < 4} { error "only $near spare groups within reach of $unit" }
  lappend unit_lines [format "unit %s at %.1f %.1f: %d groups" $unit [expr {double($ux) / $units_per_um}] \
    [expr {double($uy) / $units_per_um}] $near]
}

# cells of one group
set low_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
proc enable_net {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no spare enable $name" }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [string map {.u_cell ""} $name]]
    $output connect $net
  }
  $inst setDoNotTouch 1
  return $net
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "net $name exists" }
  return $net
}
proc place_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} { error "cell $name exists" }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
proc add_group {name x y clock enable} {
  global group_cells low_master flop_master gate_master scan_enable
  set low [new_net ${name}_low]
  set tie [place_cell $low_master ${name}_tie $x $y]
  [$tie findITerm L] connect $low
  $tie setDoNotTouch 1
  foreach {kind cell count} $group_cells {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
    for {set i 0} {$i < $count} {incr i} {
      set inst [place_cell $master ${name}_${kind}_$i $x $y]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $low }
      }
      $inst setDoNotTouch 1
    }
  }
  set gclk [new_net ${name}_gclk]
  $gclk setSigType CLOCK
  set gate [place_cell $gate_master ${name}_gate $x $y]
  [$gate findITerm CLK] connect $clock
  [$gate findITerm ENA] connect $enable
  [$gate findITerm SE] connect $scan_enable
  [$gate findITerm GCLK] connect $gclk
  for {set i 0} {$i < 2} {incr i} {
    set flop [place_cell $flop_master ${name}_flop_$i $x $y]
    set q [new_net ${name}_q_$i]
    [$flop findITerm CLK] connect $gclk
    [$flop findITerm D] connect $low
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm QN] connect $q
    [$flop findITerm SI] connect $q
  }
  $low setDoNotTouch 1
}

# groups
set clock [[$block findBTerm clk] getNet]
set enable [enable_net [dict get $spare_settings enable]]
set number 0
set group_file [open $out/spares.txt w]
foreach point $points {
  lassign $point x y
  add_group ${prefix}_$number $x $y $clock $enable
  puts $group_file [format "group %s_%d clk %.2f %.2f" $prefix $number [expr {double($x) / $units_per_um}] [expr {double($y) / $units_per_um}]]
  incr number
}
set pclk_count 0
if {[dict exists $spare_settings pclk_enable]} {
  set pclk_registers {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || ![string match u_apb.* [$inst getName]]} continue
    if {[[[$inst findITerm CLK] getNet] getName] eq "pclk"} { lappend pclk_registers [$inst getName] }
  }
  if {[llength $pclk_registers] == 0} { error "no pclk registers in u_apb" }
  lassign [register_mean $pclk_registers] ux uy
  lassign [nearest_free $ux $uy] x y
  add_group spare_pclk_0 $x $y [[$block findBTerm pclk] getNet] [enable_net [dict get $spare_settings pclk_enable]]
  puts $group_file [format "group spare_pclk_0 pclk %.2f %.2f" [expr {double($x) / $units_per_um}] [expr {double($y) / $units_per_um}]]
  lappend unit_lines [format "unit apb at %.1f %.1f: pclk group" [expr {double($ux) / $units_per_um}] [expr {double($uy) / $units_per_um}]]
  set pclk_count 1
}
foreach line $unit_lines {
  puts $group_file $line
  puts "spares: $line"
}
close $group_file
global_connect
puts "spares: [llength $points] clk groups ($grid_count grid, $fill_count fill, $dense_count denser areas), $pclk_count pclk"
