# clock skew and insertion delay of each clock at the slow and fast corners,
# on a database after clock tree synthesis
set checks [file dirname [info script]]
source $checks/../flow/kit.tcl
set corners $corner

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

# figures of each tree at each corner, read back from the reports, in the
# kit's time unit (ps)
foreach clock $trees {
  set name [get_name $clock]
  foreach corner $corners {
    foreach check {setup hold} {
      sta::redirect_string_begin
      report_clock_skew -$check -clock $clock -corner $corner -digits 1
      set text [sta::redirect_string_end]
      if {[regexp -line "^\\s*(-?\\d+\\.\\d+)\\s+$check skew\\s*$" $text -> skew]} {
        result "$check skew $name $corner" 1 "$skew ps"
      } else {
        result "$check skew $name $corner" 0 "no skew in the report: [string trim $text]"
      }
    }
    sta::redirect_string_begin
    report_clock_latency -clock $clock -corner $corner -digits 1
    set text [sta::redirect_string_end]
    if {[regexp -line {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+latency\s*$} $text -> early late]} {
      result "insertion delay $name $corner" 1 "$early to $late ps, rising edge"
    } else {
      result "insertion delay $name $corner" 0 "no latency in the report: [string trim $text]"
    }
  }
}
finish
