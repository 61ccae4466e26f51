set flow [file dirname [info script]]
set out $::env(OUT)
source $flow/kit.tcl
set_thread_count 8

read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set started [clock seconds]

proc cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no cell $name" }
  return $inst
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "[$inst getName] has no output"
}

# a pin onto another net; dont_touch cells and nets are released for the
# change and held again after it
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  foreach object $held { $object setDoNotTouch 1 }
}

# every net whose pins change loses its wires and is routed again
set touched {}
global_route -start_incremental

# revision byte
# each bit's loads move to the other cell of its pair, in metal
set revision [expr {$::env(REVISION)}]
for {set bit 0} {$bit < 8} {incr bit} {
  set high [output_net [cell "u_regs.g_revision\[$bit\].u_high"]]
  set low [output_net [cell "u_regs.g_revision\[$bit\].u_low"]]
  if {($revision >> $bit) & 1} {
    set from $low
    set to $high
  } else {
    set from $high
    set to $low
  }
  set moved 0
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal]} continue
    reconnect $iterm $to
    incr moved
  }
  if {$moved > 0} {
    lappend touched $from $to
    puts "revision bit $bit: $moved pins moved to [$to getName]"
  }
}

# a spare crossing into a spare gate
# bit 0 of the spare clamp, open in the base, drives input A of the nearest
# spare NAND2 at the top, whose other input stays tied
set clamp [cell "u_clamp_spare.g_bit\[0\].u_clamp_and"]
lassign [$clamp getLocation] clamp_x clamp_y
set nand ""
set nand_distance 0
foreach inst [$block getInsts] {
  if {![string match spare_top_*_nand2_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $clamp_x) + abs($y - $clamp_y)}]
  if {$nand eq "" || $distance < $nand_distance} {
    set nand $inst
    set nand_distance $distance
  }
}
if {$nand eq ""} { error "no spare NAND2 at the top" }
set clamp_output [$clamp findITerm Y]
set crossing [$clamp_output getNet]
if {$crossing eq "NULL"} {
  set crossing [odb::dbNet_create $block spare_crossing_0]
  reconnect $clamp_output $crossing
} elseif {[llength [$crossing getITerms]] != 1 || [llength [$crossing getBTerms]] != 0} {
  error "spare clamp bit 0 is not open"
}
set input [$nand findITerm A]
set tie_net [$input getNet]
reconnect $input $crossing
lappend touched $crossing $tie_net
puts [format "spare crossing 0 into %s, %.1f um from its clamp" [$nand getName] \
  [expr {double($nand_distance) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]

# routing
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -verbose 1
puts "metal trial: [llength [lsort -unique $touched]] nets rerouted in [expr {[clock seconds] - $started}] s"

write_db $out/trial.odb
write_def $out/trial.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out/trial.v

stage_checks {placement power_grid routed route_violations}
