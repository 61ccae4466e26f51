# words: SCAN_DB, the level's chain list SCAN_CHAINS, SCAN_UPF and the output
# SCAN_OUT; a level with a hardened partition also names its instance
# SCAN_PARTITION, its description SCAN_PARTITION_DESCRIPTION and its chain
# list SCAN_PARTITION_CHAINS
set isolate_port b_isolate

proc environment {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return ""
}

proc cell_kind {master} {
  set name [$master getName]
  if {[regexp {^SDFH} $name]} { return scan_flop }
  if {[regexp {^(BUF|HB)} $name]} { return buffer }
  if {[regexp {^(INV|CKINV)} $name]} { return inverter }
  if {[regexp {^ICG} $name]} { return clock_gate }
  return other
}

proc output_net {inst} {
  set iterm [$inst findITerm Y]
  if {$iterm eq "NULL"} { return "NULL" }
  return [$iterm getNet]
}

# clock port of a net, traced back through the tree's buffers, inverters and
# clock gates
proc clock_port {net} {
  global clock_of_net
  if {$net eq "NULL"} { return "" }
  set id [$net getId]
  if {[info exists clock_of_net($id)]} { return $clock_of_net($id) }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {$port ne "" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    switch [cell_kind [$inst getMaster]] {
      buffer - inverter { set port [clock_port [[$inst findITerm A] getNet]] }
      clock_gate { set port [clock_port [[$inst findITerm CLK] getNet]] }
    }
  }
  set clock_of_net($id) $port
  return $port
}

proc from_isolate {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $::isolate_port} { return 1 }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [cell_kind [$inst getMaster]] in {buffer inverter}} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

# an isolation clamp passes its data input while the isolate port is low
proc isolation_gate {inst pin} {
  if {![string match AND2x* [[$inst getMaster] getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq $pin} continue
    return [from_isolate [$iterm getNet]]
  }
  return 0
}

# the scan inputs, partition scan inputs and scan output ports that a net
# reaches through buffers, inverters and clamps, each with its inversion;
# functional loads are passed over
proc scan_loads {net inversion} {
  global partition
  set loads {}
  set pending [list $net $inversion]
  while {[llength $pending]} {
    set pending [lassign $pending net inversion]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName] $inversion]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [cell_kind [$inst getMaster]] {
        scan_flop {
          if {$pin eq "SI"} { lappend loads [list flop $inst $inversion] }
        }
        buffer { lappend pending [output_net $inst] $inversion }
        inverter { lappend pending [output_net $inst] [expr {!$inversion}] }
        default {
          if {$partition ne "NULL" && $inst eq $partition && [string match scan_in* $pin]} {
            lappend loads [list partition $pin $inversion]
          } elseif {[isolation_gate $inst $pin]} {
            lappend pending [output_net $inst] $inversion
          }
        }
      }
    }
  }
  return $loads
}

proc supply_domain {inst} {
  global domain_of_supply
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "POWER" || [$iterm getNet] eq "NULL"} continue
    set supply [[$iterm getNet] getName]
    if {[dict exists $domain_of_supply $supply]} { return [dict get $domain_of_supply $supply] }
    return "unknown($supply)"
  }
  return "unpowered"
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  return $lines
}

# the placement stage's list: chain N clock C length L inverting I, then
# its flops from scan_in to scan_out, indented by two spaces
proc read_chain_list {path} {
  set chains {}
  set number 0
  foreach line [read_lines $path] {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+) inverting ([01])$} $line -> chain clock length inverting]} {
      dict set chains $chain [dict create clock $clock length $length inverting $inverting flops {}]
    } elseif {[regexp {^  (\S+)$} $line -> flop] && [info exists chain]} {
      dict with chains $chain { lappend flops $flop }
    } elseif {[string trim $line] ne ""} {
      error "$path: unparsed line '$line'"
    }
  }
  return $chains
}

# a description as this script writes it, by scan input port
proc read_description {path} {
  set chains {}
  foreach line [read_lines $path] {
    if {[regexp {^chain (\d+) (.*)$} $line -> number pairs]} {
      set scan_in [dict get $pairs scan_in]
      dict set chains $scan_in [dict merge $pairs [list number $number flops {}]]
    } elseif {[regexp {^  \d+ ([01]) (\S+)$} $line -> member_inversion member] && [info exists scan_in]} {
      dict with chains $scan_in { lappend flops [list $member_inversion $member] }
    } elseif {[string trim $line] ne "" && ![string match #* $line]} {
      error "$path: unparsed line '$line'"
    }
  }
  return $chains
}

set out $::env(SCAN_OUT)
file delete -force $out
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set level [$block getName]
set problems {}

# power domains by their primary supply
set domain_of_supply {}
foreach line [read_lines $::env(SCAN_UPF)] {
  if {[regexp {^\s*set_domain_supply_net\s+(\S+)\s.*-primary_power_net\s+(\S+)} $line -> domain supply]} {
    dict set domain_of_supply $supply $domain
  }
}
if {[dict size $domain_of_supply] == 0} { error "$::env(SCAN_UPF): no primary supply" }

# hardened partition
set partition NULL
set partition_name [environment SCAN_PARTITION]
set partition_chains {}
if {$partition_name ne ""} {
  set partition [$block findInst $partition_name]
  if {$partition eq "NULL"} { error "$level has no instance $partition_name" }
  set partition_chains [read_description $::env(SCAN_PARTITION_DESCRIPTION)]
  if {[dict size $partition_chains] == 0} { error "$::env(SCAN_PARTITION_DESCRIPTION): no chains" }
}

# scan input ports by number
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> number] && [$bterm getIoType] eq "INPUT"} {
    lappend scan_inputs [list $number [$bterm getName]]
  }
}
set scan_inputs [lsort -integer -index 0 $scan_inputs]
if {[llength $scan_inputs] == 0} { error "$level has no scan_in port" }

# each chain from its scan input port to a scan output port
set scan_flops 0
foreach inst [$block getInsts] {
  if {[cell_kind [$inst getMaster]] eq "scan_flop"} { incr scan_flops }
}
set on_chain [dict create]
set partition_used [dict create]
set chains {}
foreach port $scan_inputs {
  lassign $port number scan_in
  set net [[$block findBTerm $scan_in] getNet]
  set inversion 0
  set where "port $scan_in"
  set flops {}
  set clocks {}
  set domains {}
  set scan_out ""
  set through {}
  set broken 0
  while {$scan_out eq ""} {
    set loads [scan_loads $net $inversion]
    if {[llength $loads] != 1} {
      set reached [lmap load $loads {
        lassign $load kind object
        expr {$kind eq "flop" ? [$object getName] : $object}
      }]
      lappend problems [string trimright "chain $number: [llength $loads] scan loads after $where: [join [lrange $reached 0 3] " "]" " :"]
      set broken 1
      break
    }
    lassign [lindex $loads 0] kind object inversion
    switch $kind {
      port {
        set scan_out $object
      }
      flop {
        set name [$object getName]
        if {[dict exists $on_chain $name]} {
          lappend problems "chain $number: $name is reached again after $where, on chain [dict get $on_chain $name] before"
          set broken 1
          break
        }
        dict set on_chain $name $number
        lappend flops [list $inversion $name]
        lappend clocks [clock_port [[$object findITerm CLK] getNet]]
        lappend domains [supply_domain $object]
        set net [[$object findITerm QN] getNet]
        set inversion [expr {!$inversion}]
        set where "flop $name"
      }
      partition {
        if {![dict exists $partition_chains $object] || [dict exists $partition_used $object]} {
          lappend problems "chain $number: $partition_name $object after $where is no unused chain of its description"
          set broken 1
          break
        }
        dict set partition_used $object $number
        set inner [dict get $partition_chains $object]
        foreach flop [dict get $inner flops] {
          lassign $flop flop_inversion name
          lappend flops [list [expr {$inversion ^ $flop_inversion}] $partition_name/$name]
        }
        lappend clocks [clock_port [[$partition findITerm [dict get $inner clock]] getNet]]
        if {[supply_domain $partition] ne [dict get $inner domain]} {
          lappend problems "chain $number: $partition_name is on [supply_domain $partition], its description says [dict get $inner domain]"
        }
        lappend domains [dict get $inner domain]
        set through [list partition $partition_name partition_chain [dict get $inner number]]
        set inversion [expr {$inversion ^ [dict get $inner inversion]}]
        set net [[$partition findITerm [dict get $inner scan_out]] getNet]
        set where "$partition_name [dict get $inner scan_out]"
      }
    }
  }
  if {$broken} continue
  if {[llength $flops] == 0} {
    lappend problems "chain $number: $scan_in reaches $scan_out through no flop"
    continue
  }
  foreach {what values} [list clock $clocks domain $domains] {
    if {[llength [lsort -unique $values]] != 1 || [lindex $values 0] eq ""} {
      lappend problems "chain $number: ${what}s [lsort -unique $values]"
    }
  }
  lappend chains [dict create number $number scan_in $scan_in scan_out $scan_out clock [lindex $clocks 0] \
    domain [lindex $domains 0] inversion $inversion flops $flops through $through]
}
if {[dict size $on_chain] != $scan_flops} {
  set unchained {}
  foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] eq "scan_flop" && ![dict exists $on_chain [$inst getName]]} {
      lappend unchained [$inst getName]
    }
  }
  lappend problems "[llength $unchained] scan flops on no chain, among them [join [lrange $unchained 0 4] " "]"
}
dict for {scan_in inner} $partition_chains {
  if {![dict exists $partition_used $scan_in]} {
    lappend problems "$partition_name: chain of $scan_in is reached from no scan input"
  }
}

# the placement stage's chain lists, the partition's after the level's own
set expected {}
dict for {chain listed} [read_chain_list $::env(SCAN_CHAINS)] {
  lappend expected [dict merge $listed [dict create number $chain prefix ""]]
}
set own_chains [llength $expected]
if {$partition_name ne ""} {
  dict for {chain listed} [read_chain_list $::env(SCAN_PARTITION_CHAINS)] {
    lappend expected [dict merge $listed [dict create number [expr {$own_chains + $chain}] prefix $partition_name/ clock ""]]
  }
}
set traced_chains {}
foreach chain $chains {
  dict set traced_chains [dict get $chain number] $chain
}
if {[llength $expected] != [llength $scan_inputs]} {
  lappend problems "[llength $scan_inputs] scan input ports, [llength $expected] chains listed"
}
foreach listed $expected {
  set number [dict get $listed number]
  if {![dict exists $traced_chains $number]} continue
  set traced [dict get $traced_chains $number]
  set differences {}
  foreach {key value} [list scan_in "scan_in\[$number\]" scan_out "scan_out\[$number\]" inversion [dict get $listed inverting]] {
    if {[dict get $traced $key] ne $value} { lappend differences "$key [dict get $traced $key], listed $value" }
  }
  if {[dict get $listed clock] ne "" && [dict get $listed clock] ne [dict get $traced clock]} {
    lappend differences "clock [dict get $traced clock], listed [dict get $listed clock]"
  }
  set traced_flops [dict get $traced flops]
  if {[llength $traced_flops] != [dict get $listed length]} {
    lappend differences "length [llength $traced_flops], listed [dict get $listed length]"
  }
  # the list holds no inversions, because every flop inverts and nothing else
  set position 0
  foreach flop $traced_flops name [dict get $listed flops] {
    incr position
    lassign $flop inversion traced_name
    set listed_name [expr {$name eq "" ? "" : "[dict get $listed prefix]$name"}]
    if {$traced_name ne $listed_name} {
      lappend differences "flop $position is $traced_name, listed $listed_name"
      break
    }
    if {$inversion != ($position - 1) % 2} {
      lappend differences "flop $position $traced_name has inversion $inversion, the list implies [expr {($position - 1) % 2}]"
      break
    }
  }
  foreach difference $differences {
    lappend problems "chain $number: $difference"
  }
}

foreach chain $chains {
  puts "chain [dict get $chain number]: [dict get $chain scan_in] to [dict get $chain scan_out] on [dict get $chain clock],\
    [dict get $chain domain], [llength [dict get $chain flops]] flops, inversion [dict get $chain inversion]"
}
if {[llength $problems]} {
  foreach problem $problems {
    puts "FAIL  scan description $level: $problem"
  }
  exit 1
}

# the description, written whole or not at all
set file [open $out.partial w]
puts $file "# scan chains of $level, traced from its routed database by flow/scan_description.tcl"
puts $file "# chain NUMBER scan_in PORT scan_out PORT clock PORT domain DOMAIN length FLOPS inversion SCAN_OUT_INVERSION\
  \[partition INSTANCE partition_chain NUMBER\]"
puts $file "#   POSITION INVERSION INSTANCE, from scan_in to scan_out; inversions against the bit at scan_in"
foreach chain $chains {
  set header [list chain [dict get $chain number]]
  foreach key {scan_in scan_out clock domain} {
    lappend header $key [dict get $chain $key]
  }
  lappend header length [llength [dict get $chain flops]] inversion [dict get $chain inversion] {*}[dict get $chain through]
  puts $file [join $header " "]
  set position 0
  foreach flop [dict get $chain flops] {
    lassign $flop inversion name
    puts $file "  [incr position] $inversion $name"
  }
}
close $file
file rename -force $out.partial $out
puts "PASS  scan description $level: [llength $chains] chains, [dict size $on_chain] scan flops of the level, written to $out"
