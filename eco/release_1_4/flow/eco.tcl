set flow [file dirname [info script]]
set level $::env(LEVEL)
set out $::env(OUT)
source $flow/kit.tcl
set_thread_count 8

read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set started [clock seconds]

# names as the netlist writes them; the database escapes brackets
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [escaped $name]] }
  if {$inst eq "NULL"} { error "no cell $name" }
  return $inst
}
proc net {name} {
  set block [ord::get_db_block]
  set found [$block findNet $name]
  if {$found eq "NULL"} { set found [$block findNet [escaped $name]] }
  return $found
}

# slack at the points that the change joins, each corner with its own check
proc endpoint_slacks {label} {
  set rows {}
  foreach pin $::endpoints {
    set row [list $label $pin]
    foreach {delay corner_name} {max SS min FF} {
      # a tied input, such as a spare flop's D before the change, has no path
      set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $delay -corner $corner_name] 0]
      lappend row [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
    lappend rows [join $row "\t"]
  }
  return $rows
}
set endpoints {}
set plan [open $::env(PLAN_SUMMARY)]
foreach line [split [read $plan] "\n"] {
  if {[regexp {insertion endpoints (.*)$} $line -> pins]} {
    lappend endpoints {*}$pins
  }
}
close $plan
if {[llength $endpoints] == 0} { error "the plan names no insertion endpoint" }
foreach corner_name $corner {
  read_spef -corner $corner_name $::env(BASE_SPEF)
}
set slack_rows [endpoint_slacks base]

# the edits
# dont_touch cells and nets are released for a change and held again after it
set touched {}
set used {}
proc eco_use {name} {
  lappend ::used [cell $name]
}
proc eco_connect {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [cell $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "$inst_name has no pin $pin" }
  set target [net $net_name]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $block $net_name]
  }
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $target] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::touched $old
  }
  $iterm connect $target
  lappend ::touched $target
  foreach object $held { $object setDoNotTouch 1 }
}

global_route -start_incremental
source $::env(EDITS)

# every used spare has each pin on a net, and no net is left without a driver
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial]} continue
    if {[$iterm getNet] eq "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      error "[$inst getName] [[$iterm getMTerm] getName] is not connected"
    }
  }
}
set changed [lsort -unique $touched]
foreach changed_net $changed {
  set drivers 0
  foreach iterm [$changed_net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers }
  }
  foreach bterm [$changed_net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers }
  }
  if {$drivers != 1 && [llength [$changed_net getITerms]] + [llength [$changed_net getBTerms]] > 0} {
    error "net [$changed_net getName] has $drivers drivers after the change"
  }
}

# routing of the changed nets alone
# the router also rips up and moves the wires of neighbouring nets, so every
# other routed net is held: its wire is detached and its shapes stand in as
# special wires, which the router never changes, until the changed nets are
# routed, and then the wire is attached again
foreach changed_net $changed {
  if {[$changed_net getWire] ne "NULL"} { odb::dbWire_destroy [$changed_net getWire] }
}
set changed_names {}
foreach changed_net $changed { dict set changed_names [$changed_net getName] 1 }
set held {}
set held_started [clock seconds]
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach held_net [$block getNets] {
  if {[$held_net isSpecial] || [dict exists $changed_names [$held_net getName]]} continue
  set wire [$held_net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $held_net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] via_x via_y
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      odb::dbSBox_create $swire $via $via_x $via_y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $held_net setSpecial
  lappend held $held_net $wire
}
puts "eco: [expr {[llength $held] / 2}] nets held in [expr {[clock seconds] - $held_started}] s"
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -verbose 1
foreach {held_net wire} $held {
  $held_net destroySWires
  $held_net clearSpecial
  $wire attach $held_net
}
puts "eco: [llength $changed] nets rerouted in [expr {[clock seconds] - $started}] s"

# the changed nets and their routed length
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set total 0.0
set list [open $out/changed_nets.txt w]
puts $list "# nets whose connections changed in the ECO of $level, with their routed length in um"
foreach changed_net $changed {
  set length 0.0
  if {[$changed_net getWire] ne "NULL"} {
    set length [expr {double([[$changed_net getWire] getLength]) / $units}]
  }
  set total [expr {$total + $length}]
  puts $list [format "%s\t%.1f\t%d" [$changed_net getName] $length [llength [$changed_net getITerms]]]
}
close $list
puts [format "eco: %.1f um of wire on the changed nets" $total]

# the database and def before extraction
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out/final.v

# extraction and the slack at the points joined
set reports $out/reports
file mkdir $reports
drt::check_drc -output_file $reports/drc.rpt
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner_name $corner {
  read_spef -corner $corner_name $out/final.spef
}
lappend slack_rows {*}[endpoint_slacks eco]
set file [open $out/endpoint_slack.tsv w]
puts $file "# build\tendpoint\tsetup slack SS (ps)\thold slack FF (ps)"
foreach row $slack_rows {
  puts $file $row
  puts "eco slack: $row"
}
close $file
foreach corner_name $corner {
  report_checks -corner $corner_name -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/setup_$corner_name.txt
  report_checks -corner $corner_name -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/hold_$corner_name.txt
}
report_worst_slack -max -digits 1 > $reports/summary.txt
report_tns -digits 1 >> $reports/summary.txt
report_worst_slack -min -digits 1 >> $reports/summary.txt
report_design_area >> $reports/summary.txt
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "eco: stage took [expr {[clock seconds] - $started}] s"

stage_checks {placement power_grid routed route_violations}
