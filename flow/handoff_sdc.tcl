set flow [file dirname [info script]]
source $flow/kit.tcl
set_thread_count 4

read_db $::env(ROUTED_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1

# with CHECK set, the written file is read back and held to the slacks of the
# committed one
if {[info exists ::env(CHECK)]} {
  read_sdc $::env(OUT)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set stored [open $::env(OUT).slacks]
  lassign [gets $stored] _ committed_setup committed_hold
  close $stored
  set verdict [expr {abs($setup - $committed_setup) <= 1.0 && abs($hold - $committed_hold) <= 1.0 ? "PASS" : "FAIL"}]
  puts [format "%s handoff sdc: %s setup %.2f ps against %.2f, hold %.2f ps against %.2f" \
    $verdict [file tail $::env(OUT)] $setup $committed_setup $hold $committed_hold]
  if {$verdict eq "FAIL"} { exit 1 }
  stage_checks {setup hold}
  exit 0
}

# every constraint command is recorded with the line that called it, and then
# run as usual
set recorded {}
set watched {create_clock set_case_analysis set_driving_cell set_load set_input_delay set_output_delay
  set_multicycle_path set_false_path set_max_delay set_min_delay set_clock_groups set_disable_timing
  set_clock_uncertainty set_timing_derate}
set exceptions {set_case_analysis set_multicycle_path set_false_path set_max_delay set_min_delay set_clock_groups set_disable_timing}
foreach command $watched {
  rename ::$command ::real_$command
  proc ::$command {args} [format {
    set site {}
    for {set level [info frame]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "source" && [file tail [dict get $frame file]] ne "handoff_sdc.tcl"} {
        set site [list [dict get $frame file] [dict get $frame line]]
        break
      }
    }
    lappend ::recorded [list %1$s $args $site]
    uplevel 1 [list ::real_%1$s {*}$args]
  } $command]
}
source $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# the comment paragraph above a call: the comment lines over the block of
# code that holds it
proc reason {site} {
  lassign $site file line
  if {$file eq ""} { return {} }
  set source [open $file]
  set lines [split [read $source] \n]
  close $source
  set at [expr {$line - 2}]
  while {$at >= 0 && [string trim [lindex $lines $at]] ne "" && ![string match #* [string trim [lindex $lines $at]]]} {
    incr at -1
  }
  set comment {}
  while {$at >= 0 && [string match #* [string trim [lindex $lines $at]]]} {
    set comment [linsert $comment 0 [string trim [lindex $lines $at]]]
    incr at -1
  }
  return $comment
}

# objects by name, a whole bus or group by its pattern where that matches
# exactly the same ports
proc port_text {ports} {
  set names [lsort -dictionary [lmap port $ports { get_full_name $port }]]
  foreach {set everything} [list [all_inputs] {[all_inputs]} [all_outputs] {[all_outputs]}] {
    if {[lsort -dictionary [lmap port $set { get_full_name $port }]] eq $names} { return $everything }
  }
  set groups {}
  foreach name $names {
    regsub {\[\d+\]$} $name {} base
    dict lappend groups $base $name
  }
  set patterns {}
  dict for {base members} $groups {
    set matched [lmap port [get_ports -quiet $base*] { get_full_name $port }]
    if {[llength $members] > 1 && [lsort $matched] eq [lsort $members]} {
      lappend patterns $base*
    } else {
      lappend patterns {*}$members
    }
  }
  return "\[get_ports {[join $patterns]}\]"
}

proc object_text {value} {
  if {![regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $value 0] -> type]} { return [list $value] }
  switch $type {
    Port { return [port_text $value] }
    Clock {
      set names [lsort [lmap clock $value { get_name $clock }]]
      if {$names eq [lsort [lmap clock [all_clocks] { get_name $clock }]]} { return {[all_clocks]} }
      return "\[get_clocks {$names}\]"
    }
    LibertyCell { return "\[get_lib_cells {[lmap cell $value { string cat */ [get_name $cell] }]}\]" }
    Pin { return "\[get_pins {[lmap pin $value { get_full_name $pin }]}\]" }
    Instance { return "\[get_cells {[lmap cell $value { get_full_name $cell }]}\]" }
    Net { return "\[get_nets {[lmap net $value { get_full_name $net }]}\]" }
  }
  error "no text for a $type"
}

# a port delay against a register's clock pin becomes one against the clock
# port: an input launches on that pin's late arrival for a maximum and its
# early one for a minimum, and an output is captured on its early arrival for
# a maximum and its late one for a minimum
proc resolved {command arguments} {
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} { return $arguments }
  set pin [lindex $arguments $at+1]
  set arguments [lreplace $arguments $at $at+1]
  set side [expr {"-min" in $arguments ? "min" : "max"}]
  if {$command eq "set_output_delay"} {
    set side [dict get {min max max min} $side]
    set sign -1
  } else {
    set sign 1
  }
  set arrival [get_property $pin arrival_${side}_rise]
  set value [lindex $arguments end-1]
  if {![string is double -strict $value] || $arrival eq ""} {
    error "$command: cannot resolve $arguments against [get_full_name $pin]"
  }
  lset arguments end-1 [format %.1f [expr {$value + $sign * $arrival}]]
  lappend ::resolved [list [get_full_name $pin] $side $arrival]
  return $arguments
}

set ::resolved {}
set mode $::env(MODE)
set text {}
lappend text "# generated by flow/handoff_sdc.tcl from $::env(SDC) on $::env(ROUTED_DB) at $corner, with $::env(SPEF)"
lappend text "# times in ps, capacitance in fF; port delays count from the clock ports"
set group {}
foreach call $::recorded {
  lassign $call command arguments site
  set referenced [expr {"-reference_pin" in $arguments}]
  if {$command in $exceptions || $command in {set_input_delay set_output_delay} && !$referenced} {
    set comment [reason $site]
    if {![llength $comment]} { error "$command at [join $site :] has no reason written above it" }
    set label $comment
  } else {
    set comment [list [dict get {create_clock {# clocks} set_driving_cell {# port drive and load} set_load {# port drive and load}
      set_input_delay {# port budgets} set_output_delay {# port budgets}
      set_clock_uncertainty {# margins} set_timing_derate {# margins}} $command]]
    if {$referenced} {
      lappend comment "# the specification's budgets count from the clock at the register nearest the"
      lappend comment "# mean latency, whose arrival, $mode at $corner, is added to input and taken"
      lappend comment "# from output delays"
    }
    set label $comment
  }
  if {$label ne $group} {
    lappend text "" {*}$comment
    set group $label
  }
  set arguments [resolved $command $arguments]
  lappend text [join [concat $command [lmap argument $arguments { object_text $argument }]]]
}

# the worst slacks that the written file must give again
set output [open $::env(OUT) w]
puts $output [join $text \n]
close $output
set stored [open $::env(OUT).slacks w]
puts $stored [format "%s %.3f %.3f" $mode [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $stored
foreach reference [lsort -unique $::resolved] {
  puts "resolved against [lindex $reference 0] ([lindex $reference 1]): [format %.1f [lindex $reference 2]] ps"
}

# the unread inputs (paddr[1:0], time_count[41:31]) leave ends untimed, which
# sign-off allows; the session is held to setup and hold alone
stage_checks {setup hold}
