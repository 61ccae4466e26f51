# words: the level's chains as {clock {chain ..} ..} in scan_chains, and
# chain_file for the list of chains

# clock source of a net, traced back through buffers, inverters and clock gates
proc clock_source {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} { return $clock_of_net($net) }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : ""}]
      foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
        if {$input eq "" || [[$pin getMTerm] getName] eq $input} {
          set source [clock_source [$pin getNet]]
          break
        }
      }
    }
  }
  set clock_of_net($net) $source
  return $source
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  return $net
}

# a buffer between a chain end and its port, at the given location
proc chain_buffer {block name input output x y} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # repairs would otherwise turn a port's buffer into inverters
  $buffer setDoNotTouch 1
  return $buffer
}

set block [ord::get_db_block]

# scan flops by clock
# the first stage of each two-flop synchronizer is kept just ahead of its
# second stage, so that no chain ends on it
set units {}
set flops_by_name {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops_by_name [$inst getName] $inst }
}
set paired {}
dict for {name inst} $flops_by_name {
  set second [regsub {\.stage(\$[^.]*)?$} $name {.data_out\1}]
  if {$second ne $name && [dict exists $flops_by_name $second]} {
    dict set paired $name $second
    dict set paired $second $name
  }
}
dict for {name inst} $flops_by_name {
  if {[dict exists $paired $name] && ![regexp {\.stage(\$.*)?$} $name]} continue
  set members [list $inst]
  if {[dict exists $paired $name]} { lappend members [dict get $flops_by_name [dict get $paired $name]] }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend units $clock [list $x $y $members]
}

# whether a clock net is the output of a clock gate
proc gated {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# items {x y ..} sorted by x, cut into columns of equal count, which are
# climbed and descended in turn
proc serpentine {items columns descend} {
  set path {}
  set first 0
  for {set column 0} {$column < $columns} {incr column} {
    set last [expr {($column + 1) * [llength $items] / $columns - 1}]
    set climb [lsort -real -index 1 [lrange $items $first $last]]
    set first [expr {$last + 1}]
    if {($column + $descend) % 2} { set climb [lreverse $climb] }
    lappend path {*}$climb
  }
  return $path
}

# chains by location
# each clock's flops are cut into upright strips of equal count, one a chain.
# in a strip the flops behind one clock gate form a group that the chain takes
# whole, because a hop from one gate's branch to another's, or to a free leaf,
# sees the skew between them and needs a hold buffer. groups, at their centre,
# and free flops are ordered in an even number of columns about 5 um wide,
# which the chain climbs and descends in turn, so that it starts and ends near
# the south edge, where its ports are. a group is walked in columns of its own
# from the corner that keeps the hops into and out of it shortest
set column_width [expr {5.0 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set chain_list [open $chain_file w]
foreach {clock chains} $scan_chains {
  if {![dict exists $units $clock]} { error "no scan flops on $clock" }
  set members [lsort -integer -index 0 [dict get $units $clock]]
  set count [llength $members]
  set chain_count [llength $chains]
  set start 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set end [expr {($index + 1) * $count / $chain_count}]
    set strip [lrange $members $start [expr {$end - 1}]]
    set start $end

    set groups {}
    set items {}
    foreach unit $strip {
      set clock_net [[[lindex $unit 2 0] findITerm CLK] getNet]
      if {[gated $clock_net]} {
        dict lappend groups [$clock_net getName] $unit
      } else {
        lappend items [list {*}[lrange $unit 0 1] [list $unit]]
      }
    }
    dict for {name group} $groups {
      set x [::tcl::mathop::+ {*}[lmap unit $group { lindex $unit 0 }]]
      set y [::tcl::mathop::+ {*}[lmap unit $group { lindex $unit 1 }]]
      lappend items [list [expr {double($x) / [llength $group]}] [expr {double($y) / [llength $group]}] $group]
    }
    set items [lsort -real -index 0 $items]
    set width [expr {[lindex $items end 0] - [lindex $items 0 0]}]
    set items [serpentine $items [expr {max(2, 2 * round($width / $column_width / 2.0))}] 0]

    set order {}
    set here {}
    foreach item $items next [lrange $items 1 end] {
      set group [lsort -integer -index 0 [lindex $item 2]]
      set width [expr {[lindex $group end 0] - [lindex $group 0 0]}]
      set columns [expr {max(1, round($width / $column_width))}]
      set best {}
      foreach descend {0 1} {
        set walk [serpentine $group $columns $descend]
        foreach path [list $walk [lreverse $walk]] {
          set cost 0.0
          if {$here ne ""} {
            set cost [expr {$cost + abs([lindex $path 0 0] - [lindex $here 0]) + abs([lindex $path 0 1] - [lindex $here 1])}]
          }
          if {$next ne ""} {
            set cost [expr {$cost + abs([lindex $path end 0] - [lindex $next 0]) + abs([lindex $path end 1] - [lindex $next 1])}]
          }
          if {$best eq "" || $cost < $best_cost} {
            set best $path
            set best_cost $cost
          }
        }
      }
      foreach unit $best {
        lappend order {*}[lindex $unit 2]
      }
      set here [lindex $best end]
    }

    set chain [lindex $chains $index]
    set scan_in [port_net $block "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$out_port getNet]
    if {$tie_net ne "NULL"} {
      $out_port disconnect
      foreach iterm [$tie_net getITerms] {
        set driver [$iterm getInst]
        if {![string match TIELO* [[$driver getMaster] getName]]} { error "scan_out\[$chain\] is driven by [$driver getName]" }
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tie_net
    }
    set scan_out [odb::dbNet_create $block "scan_out_$chain"]
    $out_port connect $scan_out

    # the first flop loads its port through a buffer, each later one the
    # inverted output of the one before, and the last drives its port through
    # a buffer; QN inverts at every flop
    set first [lindex $order 0]
    lassign [$first getLocation] x y
    set head [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    chain_buffer $block "scan_in_${chain}_buffer" $scan_in $head $x $y
    set previous $head
    foreach flop $order {
      set pin [$flop findITerm SI]
      $pin disconnect
      $pin connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    lassign [[lindex $order end] getLocation] x y
    chain_buffer $block "scan_out_${chain}_buffer" $previous $scan_out $x $y

    set length [llength $order]
    puts "scan chain $chain on $clock: $length flops, [expr {$length % 2 ? "inverting" : "not inverting"}]"
    puts $chain_list "chain $chain clock $clock length $length inverting [expr {$length % 2}]"
    foreach flop $order {
      puts $chain_list "  [$flop getName]"
    }
  }
}
close $chain_list
global_connect
