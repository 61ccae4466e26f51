# words: ROUTED_DB, SDC, CORNER (one), SPEF (by default the .spef beside
# the database, else the placement's estimate)
set flow [file dirname [info script]]
source $flow/kit.tcl
set_thread_count 4

proc fail {message} {
  puts "FAIL  hold causes: $message"
  exit 1
}

if {[llength $corner] != 1} { fail "one corner a session, got '$corner'" }
set db $::env(ROUTED_DB)
if {![file isfile $db]} { fail "no database $db" }
read_db $db
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef $::env(SPEF)
  if {![file isfile $spef]} { fail "no parasitics $spef" }
} else {
  set spef [file rootname $db].spef
}
if {[file isfile $spef]} {
  read_spef $spef
  puts "hold causes: parasitics from $spef"
} else {
  estimate_parasitics -placement
  puts "hold causes: parasitics estimated from placement, no $spef"
}

set block [ord::get_db_block]
set level [$block getName]
set buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { lappend buffers $inst }
}
if {[llength $buffers] == 0} { fail "no hold buffer (instance named hold*) in $db" }

# the report's json, one path a check, parsed line by line: the scalar
# fields, and for each clock path its points as {pin cell net arrival}
proc json_string {text} {
  string map {\\\\ \\ \\\" \" \\/ /} $text
}
proc parse_checks {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set checks {}
  set check {}
  set section ""
  set point {}
  foreach line [split $text \n] {
    if {[regexp {^\{\s*$} $line]} {
      set check [dict create source_clock_path {} target_clock_path {} source_path {}]
      set section ""
    } elseif {[regexp {^\}\s*,?\s*$} $line]} {
      if {[dict size $check]} { lappend checks $check }
      set check {}
    } elseif {[regexp {^  "(\w+)": \[\s*$} $line -> name]} {
      set section $name
    } elseif {[regexp {^  \],?\s*$} $line]} {
      set section ""
    } elseif {$section ne "" && [regexp {^    \{} $line]} {
      set point [dict create pin "" cell "" net "" arrival ""]
    } elseif {$section ne "" && [regexp {^    \},?\s*$} $line]} {
      dict lappend check $section [list [dict get $point pin] [dict get $point cell] [dict get $point net] [dict get $point arrival]]
    } elseif {$section ne "" && [regexp {^      "(pin|cell|net)": "(.*)",?\s*$} $line -> key value]} {
      dict set point $key [json_string $value]
    } elseif {$section ne "" && [regexp {^      "arrival": ([-+0-9.eE]+)} $line -> value]} {
      dict set point arrival $value
    } elseif {$section eq "" && [dict size $check] && [regexp {^  "(\w+)": "(.*)",?\s*$} $line -> key value]} {
      dict set check $key [json_string $value]
    } elseif {$section eq "" && [dict size $check] && [regexp {^  "(\w+)": ([-+0-9.eE]+),?\s*$} $line -> key value]} {
      dict set check $key $value
    }
  }
  return $checks
}

# the clock gates that a clock path passes, by instance
proc gates_on {clock_path} {
  set gates {}
  foreach point $clock_path {
    lassign $point pin cell
    if {[string match ICG* $cell] && [string match */GCLK $pin]} {
      lappend gates [file dirname $pin]
    }
  }
  return $gates
}
proc instance_of {pin} {
  set slash [string last / $pin]
  if {$slash < 0} { return "" }
  string range $pin 0 [expr {$slash - 1}]
}
# the database keeps the brackets of a name escaped, the timer's report not
proc master_of {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
  if {$inst eq "NULL"} { error "no instance $inst_name" }
  [$inst getMaster] getName
}
proc is_port {name} {
  set block [ord::get_db_block]
  expr {[string first / $name] < 0 && ([$block findBTerm $name] ne "NULL" \
    || [$block findBTerm [string map {[ \\[ ] \\]} $name]] ne "NULL")}
}
# a hardened partition: a block that is no SRAM
proc is_partition {master} {
  set m [[ord::get_db] findMaster $master]
  expr {$m ne "NULL" && [$m isBlock] && ![string match fakeram* $master]}
}

# how the capture clock reaches its register against the launch clock
proc clock_relation {check} {
  set launch_path [dict get $check source_clock_path]
  set capture_path [dict get $check target_clock_path]
  set launch_gates [gates_on $launch_path]
  set capture_gates [gates_on $capture_path]
  if {[lindex $launch_path end 2] eq [lindex $capture_path end 2]} { return "same leaf" }
  if {[llength $capture_gates] && ![llength $launch_gates]} { return "gated capture, free launch" }
  if {[llength $launch_gates] && ![llength $capture_gates]} { return "free capture, gated launch" }
  if {[llength $launch_gates]} {
    if {[lindex $launch_gates end] eq [lindex $capture_gates end]} { return "same gate, other leaves" }
    return "gated capture, launch behind another gate"
  }
  return "free leaves"
}

# the cause of one hold path
proc classify {check} {
  set start [dict get $check startpoint]
  set end [dict get $check endpoint]
  set launch_path [dict get $check source_clock_path]
  set capture_path [dict get $check target_clock_path]
  # an output port's budget counts from the clock port, so it has no capture
  # clock path
  if {[llength $capture_path] == 0} {
    if {[is_port $end]} { return "register to output port" }
    error "no capture clock path to $end"
  }
  if {[llength $launch_path] == 0} { error "no launch clock path from $start" }
  set launch_gates [gates_on $launch_path]
  set capture_gates [gates_on $capture_path]
  set launch_net [lindex $launch_path end 2]
  set capture_net [lindex $capture_path end 2]
  set end_inst [instance_of $end]
  set end_master [master_of $end_inst]
  set start_inst [expr {[is_port $start] ? "" : [instance_of $start]}]
  if {$start_inst eq "" && ![is_port $start]} { set start_inst $start }
  set start_master [expr {$start_inst eq "" ? "" : [master_of $start_inst]}]
  if {[dict get $check source_clock] ne [dict get $check target_clock]} {
    return "clock crossing [dict get $check source_clock] to [dict get $check target_clock]"
  }
  if {[string match */SI $end]} {
    if {[is_port $start]} { return "scan shift, from a scan input port" }
    if {[is_partition $start_master]} { return "scan shift, from the partition's scan output" }
    return "scan shift, flop to next flop"
  }
  if {[string match */SE $end]} { return "scan enable" }
  if {[is_partition $end_master]} { return "into the partition" }
  if {[is_partition $start_master]} { return "out of the partition" }
  if {[string match fakeram* $end_master]} {
    return [expr {[llength $capture_gates] ? "into an SRAM clocked through its gate" : "into an SRAM"}]
  }
  if {[string match fakeram* $start_master]} {
    return [expr {[llength $launch_gates] ? "out of an SRAM clocked through its gate" : "out of an SRAM"}]
  }
  if {[is_port $start]} {
    return [expr {[llength $capture_gates] ? "input port to a gated register" : "input port to a free register"}]
  }
  if {[is_port $end]} { return "register to output port" }
  if {[string match ICG* $end_master]} { return "clock gate enable" }
  if {[regexp {/(D|CLK)$} $end] && [regexp {/(CLK|QN?)$} $start]} {
    return "register to register, [clock_relation $check]"
  }
  error "no cause fits $start to $end"
}

set report [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] hold_causes_[pid].json]
set causes [dict create]
set buffer_count 0
# one buffer: its worst hold path, its cause and its clock arrival
# difference; returns 0 when no hold path passes it under the present
# constraints
proc measure {inst {wanted_start ""}} {
  global causes buffer_count report
  set name [$inst getName]
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getMTerm]; break }
  }
  if {$input eq ""} { fail "$name: no connected input" }
  set pin $name/[$input getName]
  set ends [find_timing_paths -path_delay min -through [get_pins $pin] -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} { return 0 }
  set endpoints [lsort -unique [lmap end $ends { get_full_name [get_property $end endpoint] }]]
  # the worst path through the buffer, with its clock paths
  if {[catch {report_checks -path_delay min -through [get_pins $pin] -format json -digits 4 > $report} message]} {
    fail "$name: report of the path through $pin: $message"
  }
  set checks [parse_checks $report]
  if {[llength $checks] == 0} { fail "$name: no path in the report through $pin" }
  set check [lindex [lsort -real -index 1 [lmap c $checks { list $c [dict get $c slack] }]] 0 0]
  foreach key {startpoint endpoint source_clock target_clock slack} {
    if {![dict exists $check $key]} { fail "$name: the path through $pin has no $key" }
  }
  if {$wanted_start ne "" && [dict get $check startpoint] ne $wanted_start} {
    fail "$name: its hold path starts at [dict get $check startpoint], not at $wanted_start"
  }
  if {[catch {classify $check} cause]} { fail "$name: $cause" }
  if {$wanted_start ne ""} { set cause "$wanted_start tree, shift mode" }
  # the clock arrival difference, less the pessimism of the common path
  set launch [lindex [dict get $check source_clock_path] end 3]
  set capture [lindex [dict get $check target_clock_path] end 3]
  if {$capture eq ""} { set capture 0.0 }
  set crpr [expr {[dict exists $check crpr] ? [dict get $check crpr] : 0.0}]
  set skew [expr {($capture - $launch - abs($crpr)) * 1e12}]
  set slack [expr {[dict get $check slack] * 1e12}]
  set relation [clock_relation $check]
  dict lappend causes $cause [list $skew $slack $relation]
  puts [format "hold buffer %s %s: %s -> %s, capture-launch %.1f ps (CRPR %.1f), slack %.1f ps, %d endpoint(s)%s" \
    $name [[$inst getMaster] getName] [dict get $check startpoint] [dict get $check endpoint] $skew [expr {abs($crpr) * 1e12}] $slack \
    [llength $endpoints] [expr {[llength $endpoints] > 1 ? " ([join [lrange $endpoints 0 3] {, }][expr {[llength $endpoints] > 4 ? ", ..." : ""}])" : ""}]]
  puts "hold buffer $name cause: $cause; clock: $relation"
  incr buffer_count
  return 1
}
set untimed {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers] {
  if {![measure $inst]} { lappend untimed $inst }
}
# the functional constraints hold scan_en at 0, so the buffers that the
# layout added to its tree, repaired as the shift mode times it (from 0 at
# each clock's mean register arrival), have no hold path there: they are
# timed again so, and each must have its path from scan_en
if {[llength $untimed]} {
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  foreach clock [all_clocks] {
    set_input_delay {*}[at_mean_arrival [get_name $clock]] -add_delay -min 0 $scan_enable
  }
  foreach inst $untimed {
    if {![measure $inst scan_en]} {
      fail "[$inst getName]: no hold path through it, scan_en timed or not"
    }
  }
}
file delete $report

# count and the distribution of the clock arrival difference per cause
proc quantile {sorted q} {
  set n [llength $sorted]
  lindex $sorted [expr {min($n - 1, int(floor($q * ($n - 1) + 0.5)))}]
}
set rows [lsort -integer -decreasing -index 1 [lmap {cause values} $causes { list $cause [llength $values] }]]
puts "hold cause $level: $buffer_count hold buffers at [lindex $corner 0] in [llength $rows] causes"
foreach row $rows {
  lassign $row cause count
  set skews [lsort -real [lmap v [dict get $causes $cause] { lindex $v 0 }]]
  set slacks [lsort -real [lmap v [dict get $causes $cause] { lindex $v 1 }]]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$skews]] / $count}]
  puts [format "hold cause %-50s %5d  capture-launch ps: min %6.1f p10 %6.1f median %6.1f p90 %6.1f max %6.1f mean %6.1f; slack median %5.1f" \
    "$cause:" $count [lindex $skews 0] [quantile $skews 0.1] [quantile $skews 0.5] [quantile $skews 0.9] [lindex $skews end] $mean \
    [quantile $slacks 0.5]]
  # a histogram of the difference in 10 ps bins
  set bins [dict create]
  foreach s $skews { dict incr bins [expr {int(floor($s / 10.0)) * 10}] }
  set parts [lmap b [lsort -integer [dict keys $bins]] { format "%d..%d:%d" $b [expr {$b + 10}] [dict get $bins $b] }]
  puts "hold cause   [string trimright $cause] histogram: [join $parts { }]"
  set relations [dict create]
  foreach v [dict get $causes $cause] { dict incr relations [lindex $v 2] }
  puts "hold cause   [string trimright $cause] by clock: [join [lmap {r n} $relations { string cat "$r " $n }] {; }]"
}
set total [::tcl::mathop::+ {*}[lmap row $rows { lindex $row 1 }]]
if {$total != [llength $buffers]} { fail "classified $total of [llength $buffers] hold buffers" }
# by clock relation alone, over every cause
set relations [dict create]
dict for {cause values} $causes {
  foreach v $values { dict lappend relations [lindex $v 2] [lindex $v 0] }
}
foreach relation [lsort [dict keys $relations]] {
  set skews [lsort -real [dict get $relations $relation]]
  puts [format "hold cause clock %-44s %5d  capture-launch ps: min %6.1f median %6.1f max %6.1f" "$relation:" \
    [llength $skews] [lindex $skews 0] [quantile $skews 0.5] [lindex $skews end]]
}
puts "hold cause $level: all $total hold buffers classified"
# the run checks nothing of the layout's: this report ends it
stage_checks {}
