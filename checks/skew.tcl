# clock skew and insertion delay of each clock at one corner, on a database
# after clock tree synthesis
set checks [file dirname [info script]]
source $checks/../flow/kit.tcl
set_thread_count 4
set sram_masters $srams

set failed 0
set passed 0
proc result {name ok figure} {
  global failed passed
  if {$ok} {
    incr passed
    puts "PASS  $name: $figure"
  } else {
    incr failed
    puts "FAIL  $name: $figure"
  }
}

proc finish {} {
  global failed passed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# the top's arrivals, written by the top's own session, when the
# partition's registers are counted with the top's
set top_file ""
if {[info exists ::env(TOP_ARRIVALS)]} {
  set top_file $::env(TOP_ARRIVALS)
}
set top_lines {}
if {$top_file ne ""} {
  if {[catch {
    set channel [open $top_file]
    set top_lines [split [string trim [read $channel]] "\n"]
    close $channel
  } message]} {
    result "top arrivals" 0 "$top_file could not be read: $message"
    finish
  }
  # the partition's clock port is timed at the slew of the top's pin, so
  # the driving cell of its constraints is left off
  set ::port_drive_off 1
}

# pin properties hold the worst of all corners, so a session times one
if {[llength $corner] != 1} {
  result "setup" 0 "corners $corner, where one session times one corner"
  finish
}

if {[catch {
  read_db $::env(DB)
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
} message]} {
  result "setup" 0 "$::env(DB) or $::env(SDC) could not be read: $message"
  finish
}
set block [ord::get_db_block]
set level [$block getName]

# tree: the clock port's net drives buffers, and no clock pin of a register,
# gate or macro hangs on it directly
proc clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} { return 1 }
  return [expr {[$master isSequential] || [string match ICG* [$master getName]]}]
}

set clocks [all_clocks]
if {[llength $clocks] == 0} {
  result "clocks" 0 "the constraints define no clock"
  finish
}
set trees {}
foreach clock $clocks {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    result "clock tree $name" 0 "[llength $sources] source pins, expected one port"
    continue
  }
  set net [$block findNet [get_name [lindex $sources 0]]]
  if {$net eq "NULL"} {
    result "clock tree $name" 0 "no net on port [get_name [lindex $sources 0]]"
    continue
  }
  set direct 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
    if {[clock_sink $iterm]} {
      incr direct
    } elseif {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    }
  }
  if {$direct > 0 || $buffers == 0} {
    result "clock tree $name" 0 "no clock tree: the root net [$net getName] drives $direct clock pins directly and $buffers buffers"
    continue
  }
  result "clock tree $name" 1 "the root net [$net getName] drives $buffers buffers and no clock pin directly"
  lappend trees $clock
}

# the top's lines: register, sram and partition pins of each clock
set top_registers {}
set top_srams {}
set top_partitions {}
set unparsed 0
foreach line $top_lines {
  if {[catch {llength $line} words] || $words == 0} {
    incr unparsed
    continue
  }
  set kind [lindex $line 0]
  if {$kind in {register sram} && $words == 4 && [string is double -strict [lindex $line 3]]} {
    lassign $line kind clock pin arrival
    dict lappend top_${kind}s $clock [list $pin $arrival]
  } elseif {$kind eq "partition" && $words == 7 && [string is double -strict [lindex $line 5]] \
      && [string is double -strict [lindex $line 6]]} {
    lappend top_partitions [lrange $line 1 end]
  } else {
    incr unparsed
  }
}
if {$top_file ne ""} {
  set ok [expr {$unparsed == 0 && [llength $top_partitions] > 0}]
  result "top arrivals" $ok "[llength $top_lines] lines, $unparsed not understood, [llength $top_partitions] partition clock pins"
  if {!$ok} { finish }
}

# this block's place under the top: one instance, its clock pin, that pin's
# arrival at the top and the clock of this block on the port of that name
set partition ""
foreach entry $top_partitions {
  lassign $entry top_clock instance pin master pin_arrival pin_slew
  if {$master ne $level} {
    result "partition $instance" 0 "the top's instance of $master has no database in this session, which reads $level"
    continue
  }
  if {$partition ne ""} {
    result "partition $instance" 0 "a second instance of $level, where one session times one"
    continue
  }
  set port [get_ports -quiet $pin]
  set own_clock ""
  foreach clock $trees {
    if {[get_name [lindex [get_property $clock sources] 0]] eq $pin} { set own_clock $clock }
  }
  if {$port eq "" || $own_clock eq ""} {
    result "partition $instance" 0 "$level has no clock with a tree on a port $pin"
    continue
  }
  # only the late rising edge is reported
  set_input_transition $pin_slew $port
  set partition [list $top_clock $instance $pin $pin_arrival [get_name $own_clock]]
}
if {$top_file ne "" && $partition eq ""} {
  finish
}

# arrivals
# each clock pin's late rising arrival, with the derates of the constraints,
# from this level's clock port; macros split into srams and partitions
proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} { return "" }
  return $arrival
}

proc spread {pins} {
  set arrivals [lmap entry $pins {lindex $entry 1}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list [llength $arrivals] $earliest $latest $mean]
}

proc extreme {pins arrival} {
  foreach entry $pins {
    if {[lindex $entry 1] == $arrival} { return [lindex $entry 0] }
  }
}

proc report_registers {label pins} {
  lassign [spread $pins] count earliest latest mean
  puts [format "FIGURE %s: %d pins, latency %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
    $label $count $earliest $latest $mean [expr {$latest - $earliest}]]
  puts [format "  earliest %s, latest %s" [extreme $pins $earliest] [extreme $pins $latest]]
}

proc report_srams {label pins mean} {
  if {[llength $pins] == 0} return
  lassign [spread $pins] count earliest latest
  puts [format "FIGURE %s: %d pins, latency %.1f to %.1f ps, %+.1f to %+.1f ps against the registers' mean" \
    $label $count $earliest $latest [expr {$earliest - $mean}] [expr {$latest - $mean}]]
  foreach entry [lsort -real -index 1 $pins] {
    lassign $entry pin arrival
    puts [format "  %s %.1f ps (%+.1f)" $pin $arrival [expr {$arrival - $mean}]]
  }
}

# the arrivals go to a file for the partition's session under this top
set out ""
if {[info exists ::env(ARRIVALS)] && $::env(ARRIVALS) ne ""} {
  if {[catch {open $::env(ARRIVALS) w} out]} {
    result "arrivals" 0 "$::env(ARRIVALS) could not be written: $out"
    finish
  }
}

# figures of each tree
# the specification sets no limit on clock skew or insertion delay (its
# limits hold none), so these are reported and not judged. a level fails
# only where a figure cannot be formed
foreach clock $trees {
  set name [get_name $clock]
  set registers {}
  set sram_pins {}
  set untimed {}
  set macros 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set pin_name [get_full_name $pin]
    set arrival [late_arrival $pin]
    if {$arrival eq ""} {
      lappend untimed $pin_name
      continue
    }
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[lsearch -exact $sram_masters [$master getName]] >= 0} {
      lappend sram_pins [list $pin_name $arrival]
      if {$out ne ""} { puts $out [list sram $name $pin_name $arrival] }
    } elseif {[$master isBlock]} {
      incr macros
      set slew [get_property $pin slew_max_rise]
      puts [format "FIGURE %s %s partition pin %s: %.1f ps, slew %.1f ps" $name $corner $pin_name $arrival $slew]
      if {$out ne ""} {
        set iterm [sta::sta_to_db_pin $pin]
        puts $out [list partition $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$master getName] $arrival $slew]
      }
    } else {
      lappend registers [list $pin_name $arrival]
      if {$out ne ""} { puts $out [list register $name $pin_name $arrival] }
    }
  }
  set ok [expr {[llength $registers] > 0 && [llength $untimed] == 0}]
  set figure "registers [llength $registers], srams [llength $sram_pins], partition pins $macros, untimed clock pins [llength $untimed]"
  if {[llength $untimed] > 0} { append figure " ([lrange $untimed 0 4])" }
  result "arrivals $name $corner" $ok $figure
  if {!$ok} continue
  set mean [lindex [spread $registers] 3]
  report_registers "$name $corner registers $level" $registers
  report_srams "$name $corner srams $level" $sram_pins $mean

  # both levels
  # a partition register's arrival at the top is the top's arrival at the
  # partition's clock pin plus its latency inside, read here from the
  # partition's own database; the partition's timing view holds only the
  # earliest and latest latency of all its registers, not each one's
  if {$partition eq "" || [lindex $partition 4] ne $name} continue
  lassign $partition top_clock instance pin pin_arrival
  set inside [lmap entry $registers {list $instance/[lindex $entry 0] [expr {[lindex $entry 1] + $pin_arrival}]}]
  set inside_srams [lmap entry $sram_pins {list $instance/[lindex $entry 0] [expr {[lindex $entry 1] + $pin_arrival}]}]
  set above {}
  set above_srams {}
  if {[dict exists $top_registers $top_clock]} { set above [dict get $top_registers $top_clock] }
  if {[dict exists $top_srams $top_clock]} { set above_srams [dict get $top_srams $top_clock] }
  set ok [expr {[llength $above] > 0}]
  result "both levels $top_clock $corner" $ok \
    [format "%d top registers and %d of %s, %s at %.1f ps" [llength $above] [llength $inside] $level $instance/$pin $pin_arrival]
  if {!$ok} continue
  set both [concat $above $inside]
  set mean [lindex [spread $both] 3]
  report_registers "$top_clock $corner registers $level under the top" $inside
  report_registers "$top_clock $corner registers both levels" $both
  report_srams "$top_clock $corner srams top" $above_srams $mean
  report_srams "$top_clock $corner srams $level under the top" $inside_srams $mean
}
if {$out ne ""} {
  close $out
}

# registers that no clock reaches
set clocked {}
foreach clock $clocks {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clocked [get_full_name $pin] 1
  }
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} { lappend unclocked [get_full_name $pin] }
}
set figure "[llength $unclocked] on none"
if {[llength $unclocked] > 0} { append figure " ([lrange $unclocked 0 4])" }
result "registers on a clock" [expr {[llength $unclocked] == 0}] $figure
finish
