set checks [file dirname [info script]]
set started [clock milliseconds]
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out
set figures [dict create wns - tns - whs - ths - unconstrained -]

# one line for the summary, one for the log, and the exit status
proc finish {ok message} {
  global mode corner out started figures
  # the layout tool's run record ends by the checks named here; left to
  # itself it also counts the unread inputs as untimed and ends unchecked
  if {$ok} {
    stage_checks {setup hold}
  }
  set seconds [format %.0f [expr {([clock milliseconds] - $started) / 1000.0}]]
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  set result [open $out/result.txt w]
  puts $result [join [list $mode $corner $verdict {*}[dict values $figures] $seconds] "\t"]
  close $result
  puts "$verdict  flat timing $mode $corner: $message ($seconds s)"
  exit [expr {!$ok}]
}

proc worst_paths {delay count} {
  set rows {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
  return [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
}

# paths that start in one level and end in the other, each endpoint once;
# a path that leaves the partition and comes back into it does not count
proc in_partition {name} {
  string match u_lane_b/* $name
}
proc boundary_paths {delay count} {
  set rows {}
  set lane_cells [get_cells u_lane_b/*]
  foreach selection [list \
      [list -from $lane_cells -through [get_pins u_lane_b/* -filter "direction == output"]] \
      [list -through [get_pins u_lane_b/* -filter "direction == input"] -to $lane_cells]] {
    foreach end [find_timing_paths -path_delay $delay {*}$selection -group_path_count [expr {4 * $count}] \
        -endpoint_path_count 1 -sort_by_slack] {
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      if {[in_partition $start] == [in_partition $finish]} continue
      lappend rows [list [get_property $end slack] [expr {[in_partition $start] ? "out" : "in"}] $start $finish]
    }
  }
  return [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
}

proc worst_slack_of {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  set slacks [lmap end $ends { get_property $end slack }]
  if {[llength $slacks] == 0} { return "none" }
  return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

# inputs
if {[llength $corner] != 1} {
  finish 0 "one corner a session, got '$corner'"
}

# margins in ps, the specification's: setup at the slow corner and hold at the
# fast one, and no negative slack at the other
set margins [dict create SS {setup 20 hold 0} FF {setup 0 hold 5}]
if {![dict exists $margins $corner]} {
  finish 0 "no margins for corner $corner"
}
set setup_margin [dict get $margins $corner setup]
set hold_margin [dict get $margins $corner hold]

foreach name {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    finish 0 "$name: no file [expr {[info exists ::env($name)] ? $::env($name) : {}}]"
  }
}

if {[catch {
  source $checks/../flow/kit.tcl
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
  set_thread_count $threads

  # both levels, the partition by its routed netlist
  read_verilog $::env(LANE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design -hier oeta_rmx
} message]} {
  finish 0 "link failed: $message"
}
set partition [get_cells -quiet u_lane_b]
if {[llength $partition] != 1 || ![get_property $partition is_hierarchical]
    || [get_property $partition ref_name] ne "rmx_lane_b"} {
  finish 0 "u_lane_b is not bound to the netlist of rmx_lane_b"
}
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
    lappend boxes "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $boxes] > 0} {
  finish 0 "[llength $boxes] instances have no timing view: [lrange $boxes 0 4]"
}
set lane_count [llength [get_cells u_lane_b/*]]
if {$lane_count == 0} {
  finish 0 "u_lane_b is bound to an empty module"
}
puts "linked: $lane_count instances in u_lane_b"

# port registers
# the top's sign-off sees the partition as one macro, so its port budgets
# count from the clock arrival at the top's own registers. once the
# constraints have sourced the budget helper, its at_mean_arrival is replaced
# by one over the top's registers alone: the register of the clock whose
# arrival lies nearest the mean of them all, at this session's corner
set port_references {}
proc top_mean_arrival {clock} {
  # the constraints ask before the session propagates the clocks
  set_propagated_clock [get_clocks $clock]
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_lane_b/* $name]} continue
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    lappend arrivals [list $name $arrival]
  }
  if {[llength $arrivals] == 0} {
    error "no register of the top on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap row $arrivals { lindex $row 1 }]] / [llength $arrivals]}]
  set reference [lindex [lsort -real -index 1 [lmap row $arrivals {
    list [lindex $row 0] [expr {abs([lindex $row 1] - $mean)}]
  }]] 0 0]
  lappend ::port_references $clock $reference [format %.1f $mean] [llength $arrivals]
  return [list -clock $clock -reference_pin [get_pins $reference]]
}
proc replace_port_helper {command code result op} {
  if {$code != 0 || [file tail [lindex $command end]] ne "sdc.tcl"} return
  if {[info commands ::at_mean_arrival] eq ""} {
    error "the constraints sourced [lindex $command end], which defines no at_mean_arrival"
  }
  rename ::at_mean_arrival {}
  interp alias {} ::at_mean_arrival {} ::top_mean_arrival
}
trace add execution source leave replace_port_helper

# parasitics, constraints, parasitics again
# the constraints choose each port's reference register from extracted clock
# arrivals, so the wires come first; once an arrival has been asked for, a
# later set_load reaches the timer only through a fresh read of the wires
proc read_wires {} {
  read_spef $::env(TOP_SPEF)
  read_spef -path u_lane_b $::env(LANE_SPEF)
}
if {[catch {
  read_wires
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  read_wires
} message]} {
  finish 0 "parasitics or constraints could not be read: $message"
}
trace remove execution source leave replace_port_helper
if {[llength $port_references] == 0} {
  finish 0 "the constraints took no port budget from the mean clock arrival"
}
foreach {clock reference mean count} $port_references {
  puts "port budgets of $clock count from $reference, nearest the mean arrival $mean ps of $count registers of the top"
}
if {[llength [all_clocks]] == 0} {
  finish 0 "the constraints define no clock"
}

if {[catch {
  # annotation
  # drivers whose output is left open, such as unused carry outputs, have no
  # wires and count as unannotated, so only drivers with loads fail
  report_parasitic_annotation -report_unannotated > $out/annotation.rpt
  set report [open $out/annotation.rpt]
  set text [read $report]
  close $report
  if {![regexp {Found (\d+) unannotated drivers?} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers?} $text -> partial]} {
    error "unparsed annotation report $out/annotation.rpt"
  }
  set loaded {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0)} {
      lappend loaded $name
    }
  }
  puts "parasitics: $unannotated drivers without wires and $partial in part, [llength $loaded] of these with loads"
  if {[llength $loaded] > 0 || $partial > 0} {
    finish 0 "$unannotated drivers without wires and $partial in part, [llength $loaded] of these with loads, so a parasitics file does not match its netlist: [lrange $loaded 0 4]"
  }

  # slack
  dict set figures wns [format %.1f [worst_slack -max]]
  dict set figures tns [format %.1f [total_negative_slack -max]]
  dict set figures whs [format %.1f [worst_slack -min]]
  dict set figures ths [format %.1f [total_negative_slack -min]]
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 > $out/setup.rpt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 > $out/hold.rpt
  set paths [open $out/paths.txt w]
  foreach {delay check} {max setup min hold} {
    puts "worst $check paths (slack ps, start, end)"
    foreach row [worst_paths $delay 5] {
      puts [format "  %8.1f  %s  ->  %s" {*}$row]
      puts $paths [join [list $mode $corner $check {*}$row] "\t"]
    }
  }
  close $paths

  # slack by side of the partition edge
  set lane_cells [get_cells u_lane_b/*]
  set lane_inputs [get_pins u_lane_b/* -filter "direction == input"]
  set lane_outputs [get_pins u_lane_b/* -filter "direction == output"]
  foreach {delay check} {max setup min hold} {
    puts [format "%-5s slack inside u_lane_b %s, into it %s, out of it %s" $check \
      [worst_slack_of $delay -from $lane_cells -to $lane_cells] \
      [worst_slack_of $delay -through $lane_inputs -to $lane_cells] \
      [worst_slack_of $delay -from $lane_cells -through $lane_outputs]]
  }

  set boundary [open $out/boundary.txt w]
  foreach {delay check} {max setup min hold} {
    set rows [boundary_paths $delay 10]
    if {[llength $rows] == 0} {
      error "no $check path crosses the partition edge"
    }
    puts "worst $check paths across the partition edge (slack ps, direction, start, end)"
    foreach row $rows {
      puts [format "  %8.1f  %-3s  %s  ->  %s" {*}$row]
      puts $boundary [join [list $mode $corner $check {*}$row] "\t"]
    }
  }
  close $boundary

  # unconstrained endpoints
  check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt
  set report [open $out/unconstrained.rpt]
  set text [string trim [read $report]]
  close $report
  set names [lmap line [lrange [split $text "\n"] 1 end] { string trim $line }]
  if {$text eq ""} {
    set unconstrained 0
  } elseif {![regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.} $text -> unconstrained]
      || $unconstrained != [llength $names]} {
    error "unparsed report $out/unconstrained.rpt"
  }
  dict set figures unconstrained $unconstrained
  puts "unconstrained endpoints: $unconstrained [lrange $names 0 19]"

  # an input that drives nothing has no path to time; any other untimed end
  # is a gap in the constraints
  set untimed {}
  foreach name $names {
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} continue
    lappend untimed $name
  }
  if {[llength $untimed] > 0} {
    finish 0 "[llength $untimed] unconstrained endpoints other than unread inputs: [lrange $untimed 0 9]"
  }
} message]} {
  finish 0 "timing failed: $message"
}

# verdict
set wns [dict get $figures wns]
set whs [dict get $figures whs]
set line "setup WNS $wns ps, TNS [dict get $figures tns] ps, hold WHS $whs ps, THS [dict get $figures ths] ps, $unconstrained unconstrained endpoints"
if {![string is double -strict $wns] || ![string is double -strict $whs] || abs($wns) > 1e6 || abs($whs) > 1e6} {
  finish 0 "no path was timed: $line"
}
set short {}
if {$wns < $setup_margin} {
  lappend short "setup under its $setup_margin ps margin"
}
if {$whs < $hold_margin} {
  lappend short "hold under its $hold_margin ps margin"
}
if {[llength $short]} {
  finish 0 "$line; [join $short {, }]"
}
finish 1 "$line; margins $setup_margin ps setup, $hold_margin ps hold"
