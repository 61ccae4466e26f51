# words: SCAN_DB, its chain list SCAN_CHAINS, the fault SCAN_FAULT as
# "kind chain position ?position?" and the faulty copy SCAN_FAULT_DB
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
lassign $::env(SCAN_FAULT) kind chain first second

# flops of the chain, from the chain list
set flops {}
set reading 0
set file [open $::env(SCAN_CHAINS)]
foreach line [split [read $file] \n] {
  if {[regexp {^chain (\d+) } $line -> number]} {
    set reading [expr {$number == $chain}]
  } elseif {$reading && [regexp {^  (\S+)$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no flop $name" }
    lappend flops $inst
  }
}
close $file
if {$first < 1 || $first >= [llength $flops]} { error "chain $chain has no position $first before its last" }

proc scan_input {flop} {
  return [[$flop findITerm SI] getNet]
}

proc connect_scan_input {flop net} {
  set pin [$flop findITerm SI]
  $pin disconnect
  if {$net ne "NULL"} { $pin connect $net }
}

set flop [lindex $flops [expr {$first - 1}]]
switch $kind {
  open {
    connect_scan_input $flop NULL
  }
  fork {
    connect_scan_input $flop [[[lindex $flops [expr {$first - 3}]] findITerm QN] getNet]
  }
  exchange {
    # each moved flop and each flop after one takes the net that its new
    # predecessor drives, which is the old scan input of that one's successor
    if {$second <= $first || $second >= [llength $flops]} { error "chain $chain has no position $second before its last" }
    set order $flops
    lset order [expr {$first - 1}] [lindex $flops [expr {$second - 1}]]
    lset order [expr {$second - 1}] [lindex $flops [expr {$first - 1}]]
    set driven [dict create NULL [scan_input [lindex $flops 0]]]
    foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
      dict set driven $previous [scan_input $next]
    }
    set changes {}
    foreach index [lsort -unique -integer [list [expr {$first - 1}] $first [expr {$second - 1}] $second]] {
      set predecessor [expr {$index == 0 ? "NULL" : [lindex $order [expr {$index - 1}]]}]
      lappend changes [lindex $order $index] [dict get $driven $predecessor]
    }
    foreach {target net} $changes {
      connect_scan_input $target $net
    }
  }
  default {
    error "unknown fault $kind"
  }
}
puts "$kind on chain $chain at $first $second: [$flop getName]"
write_db $::env(SCAN_FAULT_DB)
