set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)
set srams {fakeram7_64x21 fakeram7_128x64 fakeram_256x64 fakeram_256x128}

# hooks for what a layout tool adds to OpenROAD's commands; with OpenROAD
# alone a stage runs no extra checks, the tree has no bounds and hold repair
# pads every end near its margin
proc stage_checks {kinds} {}
proc clock_tree_bounds {skew slew} {
  return {}
}
proc hold_repair_options {} {
  return {}
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $srams {
  read_lef $platform/lef/$sram.lef
}
foreach block_lef $::env(BLOCK_LEFS) {
  read_lef $block_lef
}

# timing views of one corner, or of each corner named
# with several corners, a hardened block's view of each comes from
# BLOCK_LIBS_CORNER
set corner_option {}
if {[llength $corner] > 1} {
  define_corners {*}$corner
}
foreach corner_name $corner {
  if {[llength $corner] > 1} {
    set corner_option [list -corner $corner_name]
    set block_libs $::env(BLOCK_LIBS_$corner_name)
  } else {
    set block_libs $::env(BLOCK_LIBS)
  }
  foreach vt $::env(VTS) {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$corner_option [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner_name}_nldm_*.lib.gz]] 0]
    }
    read_liberty {*}$corner_option [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner_name}_nldm_*.lib]
  }
  foreach sram $srams {
    read_liberty {*}$corner_option $lib_dir/$sram.lib
  }
  foreach block_lib $block_libs {
    read_liberty {*}$corner_option $block_lib
  }
}
