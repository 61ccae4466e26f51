set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)
set srams {fakeram7_64x21 fakeram7_128x64 fakeram_256x64 fakeram_256x128}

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

# timing views of one corner
foreach vt $::env(VTS) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
}
foreach sram $srams {
  read_liberty $lib_dir/$sram.lib
}
foreach block_lib $::env(BLOCK_LIBS) {
  read_liberty $block_lib
}
