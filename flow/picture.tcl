# words in env: DEF, IMAGE; openroad with QT_QPA_PLATFORM=offscreen
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_64x21 fakeram7_128x64 fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$sram.lef
}
foreach block_lef [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}] {
  read_lef $block_lef
}
read_def $::env(DEF)
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]
save_image -resolution $resolution $::env(IMAGE)
