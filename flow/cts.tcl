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
# slvt only where lvt and rvt leave an end failing
set_dont_use {*_ASAP7_75t_SL}

# port buffers
# every port that switches meets a buffer first; the tool leaves out the
# inputs that the functional SDC holds constant, so those get theirs by hand
buffer_ports
# the resets' buffers are kept, since repair takes out a buffer whose few
# loads the port can drive itself
foreach port {rst_n presetn} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}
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

# register gates at twice the strength
# the smallest gate drove its registers 20 to 30 ps later than the tree's
# balance, which left the widest leaves, lane a's beat registers, last
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" && ![string match spare_* [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
  }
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
# tree is balanced against. The tree is built for balance alone: built for
# the data paths too, it spread the partition's registers over 33 ps, where
# it spreads them over 27 ps without them, and it moved the top's registers'
# mean by 19 ps from one build of the partition to the next
set skew_bound 25
set slew_bound 55
clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L \
  {*}[clock_tree_bounds $skew_bound $slew_bound] -no_timing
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

# sinks onto upper branches
# clock pins on one net move to buffers of their own on a net further up
# their branch. Each trial is timed, because the wire to an upper net adds
# to what its arrival shows
proc mean_arrival {pins} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] / [llength $pins]}
}
proc hang_chain {iterms parent length x y name {first_near_driver 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set buffers {}
  set input $parent
  for {set stage 0} {$stage < $length} {incr stage} {
    set output [odb::dbNet_create $block clknet_${name}_$stage]
    $output setSigType CLOCK
    set buffer [odb::dbInst_create $block $master clkbuf_${name}_$stage]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    if {$stage == 0 && $first_near_driver && [net_driver $parent] ne ""} {
      lassign [[net_driver $parent] getLocation] driver_x driver_y
      $buffer setLocation $driver_x [expr {$driver_y - $driver_y % 270}]
    } else {
      $buffer setLocation $x $y
    }
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    set input $output
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $input
  }
  return $buffers
}
proc unhang_chain {iterms leaf buffers} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $leaf
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}
# late arrival at one corner, where the session holds several
proc corner_arrival {pin corner_name} {
  with_output_to_variable text { report_arrival -scene $corner_name -digits 3 $pin }
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0} { set head "(pclk ^) r "; set at [string first $head $text] }
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival at [get_full_name $pin] in $corner_name"
  }
  return $late
}
proc corner_mean {pins corner_name} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins { corner_arrival $pin $corner_name }]] / [llength $pins]}
}
proc cluster_sinks {iterms size} {
  if {[llength $iterms] <= $size} { return [list $iterms] }
  lassign [sink_box $iterms] x0 y0 x1 y1
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    set pa [lindex [[$a getInst] getLocation] $axis]
    set pb [lindex [[$b getInst] getLocation] $axis]
    expr {$pa < $pb ? -1 : ($pa > $pb ? 1 : 0)}
  }} $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] [cluster_sinks [lrange $sorted $half end] $size]]
}
proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set y [expr {$sum_y / [llength $iterms]}]
  list [expr {$sum_x / [llength $iterms]}] [expr {$y - $y % 270}]
}
proc new_clock_buffer {master input location name} {
  set block [ord::get_db_block]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}
# a branch of its own: a feed buffer beside the driver of the upper net, so
# that the long wire hangs on a buffer with one load, then one buffer for
# each cluster of at most cluster_size registers at the cluster's centre
proc hang_branch {iterms parent feeds cluster_size name} {
  set buffers {}
  set input $parent
  lassign [[net_driver $parent] getLocation] x y
  for {set stage 0} {$stage < $feeds} {incr stage} {
    set feed [new_clock_buffer BUFx16f_ASAP7_75t_L $input [list $x [expr {$y - $y % 270}]] ${name}_feed_$stage]
    lappend buffers $feed
    set input [[$feed findITerm Y] getNet]
  }
  set index 0
  foreach cluster [cluster_sinks $iterms $cluster_size] {
    set buffer [new_clock_buffer BUFx12f_ASAP7_75t_L $input [centre $cluster] ${name}_$index]
    lappend buffers $buffer
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect [[$buffer findITerm Y] getNet]
    }
    incr index
  }
  return $buffers
}
proc hang_early {moved target earliest name {spread_pins {}} {spread_bound 0}} {
  set iterms [lmap pin $moved { sta::sta_to_db_pin $pin }]
  set leaf [[lindex $iterms 0] getNet]
  set branch_nets {}
  set net $leaf
  while {[llength $branch_nets] < 4} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUFx* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    set upper [net_driver $net]
    if {$upper eq "" || ![string match BUFx* [[$upper getMaster] getName]]} break
    lappend branch_nets $net
  }
  set best [list [corner_mean $moved FF] "" 0]
  foreach parent $branch_nets {
    foreach feeds {0 1 2 3} {
      set buffers [hang_branch $iterms $parent $feeds 16 $name]
      estimate_parasitics -placement
      set arrival [corner_mean $moved FF]
      set first [tcl::mathfunc::min {*}[lmap pin $moved { corner_arrival $pin SS }]]
      set fits [expr {$first >= $earliest}]
      if {[llength $spread_pins]} {
        set latest [tcl::mathfunc::max {*}[lmap pin $spread_pins { get_property $pin arrival_max_rise }]]
        set fits [expr {$fits && $latest - $first <= $spread_bound}]
      }
      if {$fits && abs($arrival - $target) < abs([lindex $best 0] - $target)} {
        set best [list $arrival $parent $feeds]
      }
      unhang_chain $iterms $leaf $buffers
    }
  }
  lassign $best arrival parent feeds
  if {$parent eq ""} { return "" }
  hang_branch $iterms $parent $feeds 16 $name
  estimate_parasitics -placement
  return [corner_mean $moved FF]
}

# clock gates balanced
# the tree builder balances gated branches coarsely: the registers behind a
# gate reached their clock 12 to 20 ps after their level's mean at SS, and
# a few gates 16 to 21 ps before it, which took the skew over both levels
# to 58 ps. The gates on one tree net whose registers' mean lies further
# than gate_window ps from the level's mean have their clock pins hung
# together on a chain of their own, up their branch or on their own net. A
# chain starts beside the driver of the net that it hangs on and is kept
# only where it lowers the sum of squares of the level's registers'
# lateness or earliness beyond the window, since each chain loads that net
# and delays every register below it
set gate_window 5
proc gate_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend pins [get_pins [$inst getName]/CLK]
    } elseif {[regexp {^BUFx} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend pins {*}[gate_registers $output] }
    }
  }
  return $pins
}
proc outside_window {pins target window} {
  set sum 0.0
  foreach pin $pins {
    set distance [expr {abs([get_property $pin arrival_max_rise] - $target)}]
    if {$distance > $window} { set sum [expr {$sum + ($distance - $window) ** 2}] }
  }
  return $sum
}
proc balance_gates {moved all_pins target window name} {
  set iterms [lmap pin $moved { sta::sta_to_db_pin $pin }]
  set leaf [[lindex $iterms 0] getNet]
  set trials [list $leaf 1 $leaf 2]
  set net $leaf
  for {set up 0} {$up < 2} {incr up} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUFx* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    foreach length {1 2 3} {
      lappend trials $net $length
    }
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  set y [expr {$y - $y % 270}]
  set best [list [outside_window $all_pins $target $window] "" 0]
  foreach {parent length} $trials {
    set buffers [hang_chain $iterms $parent $length $x $y $name 1]
    estimate_parasitics -placement
    set sum [outside_window $all_pins $target $window]
    if {$sum < [lindex $best 0]} {
      set best [list $sum $parent $length]
    }
    unhang_chain $iterms $leaf $buffers
  }
  lassign $best score parent length
  if {$parent ne ""} {
    hang_chain $iterms $parent $length $x $y $name 1
  }
  estimate_parasitics -placement
  return $score
}
estimate_parasitics -placement
set level_mean [register_mean_arrival clk]
set level_registers {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  lappend level_registers $pin
}
set gate_groups {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set net [[$gate findITerm CLK] getNet]
  if {$net eq "NULL" || [[$gate findITerm GCLK] getNet] eq "NULL"} continue
  set registers [gate_registers [[$gate findITerm GCLK] getNet]]
  if {[llength $registers] == 0 || [get_name [lindex [get_property [lindex $registers 0] clocks] 0]] ne "clk"} continue
  dict lappend gate_groups [$net getName] [list [get_pins [$gate getName]/CLK] $registers]
}
set start_score [outside_window $level_registers $level_mean $gate_window]
set count 0
dict for {net_name members} $gate_groups {
  set pins [lmap member $members { lindex $member 0 }]
  set registers [concat {*}[lmap member $members { lindex $member 1 }]]
  set before [mean_arrival $registers]
  if {abs($before - $level_mean) <= $gate_window} continue
  set score [balance_gates $pins $level_registers $level_mean $gate_window gate_clocks_$count]
  puts [format "clock gates on %s: %d with %d registers at %.1f ps, from %.1f ps" $net_name [llength $pins] [llength $registers] [mean_arrival $registers] $before]
  incr count
}
# then each gate still outside the window on its own, as the spare groups'
# gates, whose two flops sat up to 23 ps from the mean among gates near it
foreach gate [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }] {
  set output [[$gate findITerm GCLK] getNet]
  if {[[$gate findITerm CLK] getNet] eq "NULL" || $output eq "NULL"} continue
  set registers [gate_registers $output]
  if {[llength $registers] == 0 || [get_name [lindex [get_property [lindex $registers 0] clocks] 0]] ne "clk"} continue
  set before [mean_arrival $registers]
  if {abs($before - $level_mean) <= $gate_window} continue
  balance_gates [list [get_pins [$gate getName]/CLK]] $level_registers $level_mean $gate_window gate_clocks_$count
  puts [format "clock gate %s: %d registers at %.1f ps, from %.1f ps" [$gate getName] [llength $registers] [mean_arrival $registers] $before]
  incr count
}
puts [format "clock gates balanced in %d trials: registers' mean %.1f ps, then %.1f ps; squares beyond %d ps of it %.0f ps2, then %.0f ps2" \
  $count $level_mean [register_mean_arrival clk] $gate_window $start_score [outside_window $level_registers $level_mean $gate_window]]

# pin registers early
# the registers that capture input ports are clocked ahead of the mean
# arrival from which the port budgets count, so that a port's hold needs
# fewer buffers. The lead is set at the fast corner, where hold binds: at
# FF the timer gives an input delay with a reference pin no reconvergence
# credit, so the early derate of the reference and the late one of the
# register cost 25 to 30 ps there, which a port's buffer and wire do not
# give. A lead set at SS through long clock wires came back at FF, where the
# wires do not speed up with the cells, so each leaf's registers get a
# branch of their own with a feed buffer beside the upper net's driver and
# short leaves of at most 16 registers. No register goes more than 32 ps
# ahead of the mean at SS, nor more than 46 ps ahead of the level's latest,
# which keeps 4 ps of the 50 ps over both levels for the later steps
set pin_lead 15
set pin_bound 32
set pin_spread 46
estimate_parasitics -placement
if {$level eq "oeta_rmx"} {
  set groups {}
  foreach pin [pin_register_clocks {clk pclk scan_* rst_n presetn test_mode b_isolate}] {
    dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
  set targets {}
  foreach clock {clk pclk} {
    set registers {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      lappend registers $pin
    }
    dict set targets $clock [expr {[corner_mean $registers FF] - $pin_lead}]
    dict set earliest $clock [expr {[register_mean_arrival $clock] - $pin_bound}]
  }
  set count 0
  dict for {leaf_name pins} $groups {
    set clock [get_name [lindex [get_property [lindex $pins 0] clocks] 0]]
    set before [corner_mean $pins FF]
    if {$clock eq "clk"} {
      set arrival [hang_early $pins [dict get $targets $clock] [dict get $earliest $clock] pin_registers_$count \
        $level_registers $pin_spread]
    } else {
      set arrival [hang_early $pins [dict get $targets $clock] [dict get $earliest $clock] pin_registers_$count]
    }
    if {$arrival eq ""} continue
    puts [format "pin registers on %s: %d at %.1f ps at FF against %.1f ps, from %.1f ps" $leaf_name [llength $pins] $arrival [dict get $targets $clock] $before]
    incr count
  }
}

global_connect
detailed_placement

# constraints again, with port budgets from the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# partition clock pin
# the partition's own tree reached its registers about 25 ps before the
# top's registers' mean at the slow corner, so the pin's branch gets buffers
# until the pin's arrival plus the partition's mean latency, which its own
# tree stage writes, lies within half a buffer of the top's mean
if {[info exists ::env(BLOCK_CLOCKS)] && $::env(BLOCK_CLOCKS) ne ""} {
  set channel [open $::env(BLOCK_CLOCKS)]
  lassign [gets $channel] block_clock block_corner block_latency
  close $channel
  set top_mean [register_mean_arrival $block_clock]
  set partition_pin [get_pins u_lane_b/$block_clock]
  set delay_buffer BUFx12f_ASAP7_75t_L
  set buffer_delay 0.0
  for {set added 0} {$added < 8} {incr added} {
    set arrival [get_property $partition_pin arrival_max_rise]
    set short [expr {$top_mean - $arrival - $block_latency}]
    puts [format "partition clock pin at %.1f ps, its registers at %.1f ps against the top's %.1f ps" \
      $arrival [expr {$arrival + $block_latency}] $top_mean]
    # 3 ps early, for the slower edge at the pin than the partition's own
    # stage had at its port
    if {$short - 3.0 < 0.5 * max($buffer_delay, 15.0)} break
    lassign [[sta::sta_to_db_pin $partition_pin] getAvgXY] found pin_x pin_y
    insert_buffer -buffer_cell $delay_buffer -load_pins $partition_pin -location [list [microns [expr {$pin_x - 2000}]] [microns $pin_y]] \
      -buffer_name clkbuf_partition_$added -net_name clknet_partition_$added
    estimate_parasitics -placement
    set buffer_delay [expr {[get_property $partition_pin arrival_max_rise] - $arrival}]
  }
  puts "partition clock pin: $added buffers"
}
report_clock_skew -digits 1 > $out/skew_tree.txt

# repair
# hold gets a margin for the fast corner's extraction to come
puts "partition outputs held to their clamps: [hold_partition_outputs]"
# scan_en and test_mode are freed for slew repair: the functional
# constraints hold them at 0, and a net held constant gets no slew
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_setup_lvt_first 10
# the delay cells serve hold alone, where each holds about twice a small
# buffer's delay in less area
# the top's hold waits for the global routes: repaired here as well, its
# port paths took a second delay cell each at global route
if {$level ne "oeta_rmx"} {
  unset_dont_use [lmap vt {R L} { string cat HB*xp67_ASAP7_75t_ $vt }]
  repair_timing -hold -hold_margin 10
  set_dont_use {HB*xp67_ASAP7_75t_*}
}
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
# each clock's mean latency from the root buffer's input to the registers,
# which a top balances against at a partition's clock pin
set channel [open $out/clock_latency.txt w]
foreach clock [all_clocks] {
  set root ""
  foreach iterm [[[ord::get_db_block] findNet [get_name [lindex [get_property $clock sources] 0]]] getITerms] {
    if {[$iterm isInputSignal]} { set root [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
  }
  set root_arrival [get_property $root arrival_max_rise]
  puts $channel [format "%s SS %.1f" [get_name $clock] [expr {[register_mean_arrival $clock] - $root_arrival}]]
}
close $channel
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
