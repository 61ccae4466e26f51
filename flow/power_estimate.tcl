set flow [file dirname [info script]]

proc fail {message} {
  puts "FAIL  power estimate: $message"
  exit 1
}

# inputs
foreach name {LEVEL STAGE_DB SDC DUTY LIMITS REPORT CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {STAGE_DB SDC DUTY LIMITS} {
  if {![file isfile $::env($name)]} {
    fail "$name $::env($name) does not exist"
  }
}
if {$::env(CORNER) ne "TT"} {
  fail "CORNER is $::env(CORNER), where the estimate is made at the typical corner, TT"
}

# fixed sram power of the limits, which no liberty holds
set channel [open $::env(LIMITS)]
set limits [read $channel]
close $channel
if {![regexp {\[power\][^\[]*?macro_mw\s*=\s*\{([^\}]*)\}} $limits -> figures]} {
  fail "$::env(LIMITS) has no macro_mw in its \[power\] table"
}
set sram_mw {}
foreach entry [split $figures ,] {
  if {![regexp {^\s*(\w+)\s*=\s*([0-9]+(?:\.[0-9]*)?)\s*$} $entry -> master figure]} {
    fail "$::env(LIMITS): macro_mw entry '[string trim $entry]' does not parse"
  }
  dict set sram_mw $master $figure
}

# clock gate duty, the share of clock cycles in which each gate passes
set duties {}
set channel [open $::env(DUTY)]
set number 0
foreach line [split [read $channel] "\n"] {
  incr number
  set text [string trim $line]
  if {$text eq "" || [string index $text 0] eq "#"} continue
  if {![regexp {^(\S+)\s+([0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?)$} $text -> name duty] || $duty > 1.0} {
    fail "$::env(DUTY) line $number does not parse: $text"
  }
  if {[dict exists $duties $name]} {
    fail "$::env(DUTY) line $number: $name is listed twice"
  }
  dict set duties $name $duty
}
close $channel

source $flow/kit.tcl
set_thread_count 4

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set level [$block getName]
if {$level ne $::env(LEVEL)} {
  fail "$::env(STAGE_DB) holds $level, not $::env(LEVEL)"
}

# stage of the database
set tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree_built 1
    break
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set stage [expr {$routed ? "routed" : ($tree_built ? "clock tree" : "placement")}]

# the partition's own estimate of the same stage, which the top's adds as
# sign-off does
set partition_mw ""
if {[info exists ::env(PARTITION_ESTIMATE)] && $::env(PARTITION_ESTIMATE) ne ""} {
  set partition_stage ""
  if {[file isfile $::env(PARTITION_ESTIMATE)]} {
    set channel [open $::env(PARTITION_ESTIMATE)]
    set text [read $channel]
    close $channel
    regexp -line {^Power estimate of rmx_lane_b, (.*) database,} $text -> partition_stage
    regexp -line {^rmx_lane_b with the SRAM figures\s+([0-9.]+)$} $text -> partition_mw
  }
  if {$partition_mw eq ""} {
    fail "$::env(PARTITION_ESTIMATE) holds no estimate of rmx_lane_b"
  }
  if {$partition_stage ne $stage} {
    fail "$::env(PARTITION_ESTIMATE) estimates the partition's $partition_stage database, not its $stage one"
  }
}

# constraints and wires as the flow has them at that stage
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# default activity, in transitions a cycle of the fastest clock
# these are the means of the workload run on release 1.0's netlists, as
# sign-off's activity gives them: 0.084 and 0.089 on the inputs of the
# partition and the top (the link data near 0.15, configuration and time
# count near 0), and 0.016 and 0.024 on register outputs, 40% of which
# never toggle
set input_activity 0.09
set register_activity 0.02
set_power_activity -input -activity $input_activity -duty 0.5
set register_outputs [all_registers -edge_triggered -output_pins]
set_power_activity -pins $register_outputs -activity $register_activity -duty 0.5

# cells by name
set cells {}
set gates {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  dict set cells $name $inst
  if {[string match ICG* [[$inst cell] name]]} {
    dict set gates $name $inst
  }
}
set registers {}
foreach inst [all_registers -edge_triggered -cells] {
  dict set registers [string map {\\ {}} [get_full_name $inst]] 1
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]
  }
}

proc output_pins {inst} {
  set outputs {}
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_driver] && [$pin net] ne "NULL"} {
      lappend outputs $pin
    }
  }
  $iterator finish
  return $outputs
}

# macros, the partition among them at the top, send registered data
set macro_outputs {}
foreach name [dict keys $macros] {
  if {![dict exists $cells $name]} {
    fail "macro $name has no timing view"
  }
  lappend macro_outputs {*}[output_pins [dict get $cells $name]]
}
if {[llength $macro_outputs]} {
  set_power_activity -pins $macro_outputs -activity $register_activity -duty 0.5
}

# the gate's enable and test enable, traced back through buffers and
# inverters, tell a copy of a gate made for spread registers from another
# gate; repair may put an inverter pair between a gate and its copy
proc signal_source {pin} {
  set inversions 0
  while {1} {
    set net [$pin net]
    if {$net eq "NULL"} { return "" }
    set driver ""
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[$other is_driver]} { set driver $other }
    }
    $iterator finish
    if {$driver eq ""} { return "" }
    if {[$driver is_top_level_port]} { return [list [get_full_name $driver] [expr {$inversions % 2}]] }
    set inst [$driver instance]
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
      return [list [get_full_name $driver] [expr {$inversions % 2}]]
    }
    if {[$cell is_inverter]} { incr inversions }
    set pin [$inst find_pin A]
    if {$pin eq "NULL"} { return [list [get_full_name $driver] [expr {$inversions % 2}]] }
  }
}
proc gate_key {gate} {
  return [list [signal_source [$gate find_pin ENA]] [signal_source [$gate find_pin SE]]]
}

# every gate of the file in the layout, and every gate of the layout covered
set gate_duty {}
set key_duty {}
dict for {name duty} $duties {
  if {![dict exists $gates $name]} {
    if {[dict exists $cells $name]} {
      fail "$::env(DUTY): $name is no clock gate in $::env(STAGE_DB)"
    }
    fail "$::env(DUTY): $name is not in $::env(STAGE_DB)"
  }
  dict set gate_duty $name $duty
  dict set key_duty [gate_key [dict get $gates $name]] $duty
}
set copies 0
dict for {name gate} $gates {
  if {[dict exists $gate_duty $name]} continue
  set key [gate_key $gate]
  if {![dict exists $key_duty $key]} {
    fail "clock gate $name of $::env(STAGE_DB) has no line in $::env(DUTY)"
  }
  dict set gate_duty $name [dict get $key_duty $key]
  incr copies
}

# the tree below a gate, through buffers and inverters, as {pin inverted}
# pairs and the cells that it clocks
proc tree_below {gate} {
  set pins {}
  set sinks {}
  set drivers [list [list [$gate find_pin GCLK] 0]]
  while {[llength $drivers]} {
    set next {}
    foreach entry $drivers {
      lassign $entry driver inverted
      set net [$driver net]
      if {$net eq "NULL"} continue
      set iterator [$net pin_iterator]
      while {[$iterator has_next]} {
        set pin [$iterator next]
        lappend pins [list $pin $inverted]
        if {![$pin is_load] || [$pin is_top_level_port]} continue
        set inst [$pin instance]
        set cell [$inst liberty_cell]
        if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
          foreach output [output_pins $inst] {
            lappend next [list $output [expr {$inverted ^ [$cell is_inverter]}]]
          }
        } else {
          lappend sinks $inst
        }
      }
      $iterator finish
    }
    set drivers $next
  }
  return [list $pins $sinks]
}

# gated clocks
# a clock that passes in a share d of the cycles makes 2 d transitions a
# cycle and is high d / 2 of the time; the tool's default would take the
# enable's own estimated duty. registers and macros behind a gate change at
# most once a passing cycle
set tree_pins 0
set gated_sinks 0
set other_sinks {}
dict for {name duty} $gate_duty {
  set gate [dict get $gates $name]
  set clock ""
  foreach candidate [get_property [$gate find_pin CLK] clocks] {
    if {$clock eq "" || [get_property $candidate period] < [get_property $clock period]} {
      set clock $candidate
    }
  }
  if {$clock eq ""} {
    fail "clock gate $name has no clock at its clock pin"
  }
  set clock [get_property $clock name]

  lassign [tree_below $gate] pins sinks
  set plain {}
  set inverted {}
  foreach entry $pins {
    lassign $entry pin flip
    if {$flip} { lappend inverted $pin } else { lappend plain $pin }
  }
  set activity [expr {2.0 * $duty}]
  set_power_activity -pins $plain -activity $activity -duty [expr {0.5 * $duty}] -clock $clock
  if {[llength $inverted]} {
    set_power_activity -pins $inverted -activity $activity -duty [expr {1.0 - 0.5 * $duty}] -clock $clock
  }
  incr tree_pins [llength $pins]

  set outputs {}
  foreach inst $sinks {
    set sink [string map {\\ {}} [get_full_name $inst]]
    if {[dict exists $gates $sink]} {
      fail "clock gate $sink is clocked through gate $name, which the estimate does not follow"
    }
    if {[dict exists $registers $sink] || [dict exists $macros $sink]} {
      lappend outputs {*}[output_pins $inst]
      incr gated_sinks
    } else {
      lappend other_sinks $sink
    }
  }
  if {[llength $outputs]} {
    set_power_activity -pins $outputs -activity [expr {min($register_activity, $duty)}] -duty 0.5 -clock $clock
  }
}

# the tool must have taken every pin of the gated trees as set
set unset 0
dict for {name duty} $gate_duty {
  foreach entry [lindex [tree_below [dict get $gates $name]] 0] {
    if {[lindex [get_property [lindex $entry 0] activity] 2] ne "user"} {
      incr unset
    }
  }
}
if {$unset} {
  fail "$unset pins of gated clock trees do not hold the activity that was set"
}

# power by the tool's groups
report_power -digits 4
set scene [sta::cmd_scene]
set groups {total sequential combinational clock macro pad}
set group_power {}
set values [sta::design_power $scene]
if {[llength $values] != 4 * [llength $groups]} {
  fail "the tool's power by group has [llength $values] values, not [expr {4 * [llength $groups]}]"
}
foreach group $groups {
  dict set group_power $group [lrange $values 0 3]
  set values [lrange $values 4 end]
}

# power by cell name
set kinds {
  {placement buffers (rebuffer*, max_length*, load_slew*)} {rebuffer* max_length* load_slew*}
  {hold buffers (hold*)} {hold*}
  {clock tree (clkbuf_*)} {clkbuf_*}
}
set kind_power {}
set kind_count {}
foreach kind [concat [dict keys $kinds] {{clock gates} {SRAM macros, their views}}] {
  dict set kind_power $kind {0 0 0 0}
  dict set kind_count $kind 0
}
set sum {0 0 0 0}
set sram_fixed 0.0
set sram_count 0
proc add {a b} {
  return [lmap x $a y $b {expr {$x + $y}}]
}
dict for {name inst} $cells {
  set power [lrange [sta::instance_power $inst $scene] 0 3]
  foreach part $power {
    if {![string is double -strict $part] || $part != $part} {
      fail "$name has no finite power: $power"
    }
  }
  set sum [add $sum $power]
  set kind ""
  dict for {label patterns} $kinds {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set kind $label }
    }
  }
  if {[dict exists $gates $name]} {
    set kind {clock gates}
  }
  if {[dict exists $macros $name] && [lsearch -exact $srams [dict get $macros $name]] >= 0} {
    set kind {SRAM macros, their views}
    set master [dict get $macros $name]
    if {![dict exists $sram_mw $master]} {
      fail "$::env(LIMITS) gives no macro_mw for $master"
    }
    set sram_fixed [expr {$sram_fixed + [dict get $sram_mw $master]}]
    incr sram_count
  }
  if {$kind ne ""} {
    dict set kind_power $kind [add [dict get $kind_power $kind] $power]
    dict incr kind_count $kind
  }
}
set total [lindex [dict get $group_power total] 3]
if {abs([lindex $sum 3] - $total) > 1e-6 * abs($total)} {
  fail "the cells sum to [lindex $sum 3] W, the tool's total is $total W"
}

# report
proc milliwatts {watts} {
  return [format %.3f [expr {1000.0 * $watts}]]
}
set total_mw [expr {1000.0 * $total + $sram_fixed}]
set lines {}
lappend lines "Power estimate of $level, $stage database, typical corner (TT), mW" ""
lappend lines "database     $::env(STAGE_DB)"
lappend lines "wires        estimated from placement"
lappend lines "activity     inputs $input_activity, register and macro outputs $register_activity transitions a cycle of the fastest clock"
lappend lines "clock gates  [dict size $duties] from $::env(DUTY) and $copies copies, $tree_pins pins of their trees at 2 x duty transitions a cycle, $gated_sinks registers and macros behind them"
if {[llength $other_sinks]} {
  lappend lines "             their clocks also reach [llength $other_sinks] other cells, such as [lindex $other_sinks 0]"
}
if {!$tree_built} {
  lappend lines "clock tree   none yet: clocks are ideal, and the tree's power is missing"
}
lappend lines ""
lappend lines [format "%-16s %10s %10s %10s %10s" group internal switching leakage total]
foreach group {sequential combinational clock macro pad total} {
  set power [dict get $group_power $group]
  if {$group eq "pad" && [lindex $power 3] == 0} continue
  lappend lines [format "%-16s %10s %10s %10s %10s" $group {*}[lmap part $power {milliwatts $part}]]
}
lappend lines ""
lappend lines [format "%-54s %6s %10s %10s %10s %10s" "cells by name" count internal switching leakage total]
dict for {kind power} $kind_power {
  lappend lines [format "%-54s %6d %10s %10s %10s %10s" $kind [dict get $kind_count $kind] {*}[lmap part $power {milliwatts $part}]]
}
lappend lines ""
lappend lines [format "%-54s %6d %43.3f" "SRAM fixed power of the limits" $sram_count $sram_fixed]
lappend lines [format "%-61s %43.3f" "$level with the SRAM figures" $total_mw]

# with the partition's estimate
if {$partition_mw ne ""} {
  lappend lines [format "%-61s %43.3f" "rmx_lane_b, its own estimate" $partition_mw]
  lappend lines [format "%-61s %43.3f" "$level with the partition" [expr {$total_mw + $partition_mw}]]
  set total_mw [expr {$total_mw + $partition_mw}]
}

set channel [open $::env(REPORT) w]
puts $channel [join $lines "\n"]
close $channel
puts "PASS  power estimate: $level, $stage database, [format %.2f $total_mw] mW, in $::env(REPORT)"
