proc microns {dbu_value} {
  expr {double($dbu_value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc site_size {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} { return [list [microns [$site getWidth]] [microns [$site getHeight]]] }
  }
  error "no site $name"
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# instances of a master, in the order of their names (bank 0 first)
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

# {cell_area macro_area} of the netlist in um2, with each flop counted as the
# scan flop that replaces it; a hardened partition counts by its content,
# which its timing view gives as its area
proc content_area {{partitions {}}} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
      set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] in $partitions} {
      set macros [expr {$macros + [get_property [get_lib_cells [$master getName]] area]}]
    } elseif {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  list $cells $macros
}

# a tap in every row piece that tapcell left without one, as short rows
# beside macros may be
proc tap_bare_rows {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set tapped {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
      lassign [$inst getLocation] x y
      lappend tapped [list $x $y]
    }
  }
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    foreach place $tapped {
      lassign $place x y
      if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} { set found 1; break }
    }
    if {$found} continue
    set site_width [[$row getSite] getWidth]
    set x [expr {[$box xMin] + ([$box getDX] / 2 / $site_width) * $site_width}]
    set tap [odb::dbInst_create $block $master TAP_bare_row_$added]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus FIRM
    incr added
  }
  puts "taps added in bare rows: $added"
}

# every net that leaves a hardened partition reaches its clamp with no cell
# between, and the clamp gates keep their cells, so that repair puts no
# buffer on the switched side of a clamp; returns the number of nets held
proc hold_partition_outputs {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set_dont_touch [get_nets [$net getName]]
      incr held
    }
  }
  # the isolate inverter of each clamp stays free, so that repair can size
  # it for its gates
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match {u_clamp_*} $name] && ![string match {*.u_isolate_inv} $name]} {
      set_dont_touch [get_cells $name]
    }
  }
  return $held
}

# spares, their ties and enables, and the revision cells, which repair must
# leave as they are; a def read drops dont_touch, so stages that start from
# one hold them again
proc hold_spares {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match spare_* $name]} {
      if {[string match SDFH* $master] || [string match ICG* $master]} continue
      $inst setDoNotTouch 1
      if {[string match TIE* $master]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
        }
      }
      incr held
    } elseif {[string match *u_spare_enable.u_cell $name]} {
      $inst setDoNotTouch 1
      incr held
    } elseif {[string match u_regs.g_revision*.u_high $name] || [string match u_regs.g_revision*.u_low $name]} {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
      }
      incr held
    }
  }
  return $held
}

# clock pins of the registers that capture a functional input port over a
# path of at most two cells, as the timer's pins; ports named in skip
# (clocks, scan, resets) are left out
proc pin_register_clocks {skip} {
  set points 6
  set clocks {}
  foreach port [all_inputs] {
    set name [get_name $port]
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern $name]} { set skipped 1 }
    }
    if {$skipped} continue
    foreach path [find_timing_paths -from $port -path_delay min -group_path_count 64 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_property $path endpoint]
      if {![string match */D [get_full_name $pin]] || [llength [get_property $path points]] > $points} continue
      set cell [get_cells -of_objects $pin]
      if {![regexp {^(SDFH|DFFH)} [get_property $cell ref_name]]} continue
      dict set clocks [get_full_name $cell] [get_pins -of_objects $cell -filter "name == CLK"]
    }
  }
  return [dict values $clocks]
}

# mean late arrival of the rising edge at the clock pins of a clock's
# registers, clock gates and macros left out; at the slow corner where that
# is loaded with the fast one
proc register_mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$sum / $count}
}

# setup repair with lvt and rvt, then with slvt too for the ends that still
# miss the margin; slvt stays out of every other repair. The second round runs
# only while an end misses, and changes the cells of failing paths alone,
# because a full round sizes every cell again and took slvt onto 4,175 cells
# of the partition that met the margin without it
proc repair_setup_lvt_first {margin} {
  repair_timing -setup -setup_margin $margin
  set worst [worst_slack -max]
  if {$worst >= $margin} {
    puts [format "setup %.1f ps after lvt and rvt, no slvt round" $worst]
    return
  }
  unset_dont_use {*_ASAP7_75t_SL}
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  repair_timing -setup -setup_margin $margin -few_cells
  set_dont_use {*_ASAP7_75t_SL}
  puts [format "setup %.1f ps after lvt and rvt, %.1f ps with slvt" $worst [worst_slack -max]]
}
