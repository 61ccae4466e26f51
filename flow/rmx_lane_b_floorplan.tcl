set block [ord::get_db_block]
lassign [site_size asap7sc7p5t] site_width row_height
lassign [content_area] cell_area macro_area

# outline
# the buffers stand across the block with a halo and a few rows above and
# below them; the width holds the content at 60% and is rounded down to the
# 40 um bump pitch, down because the top's east column must still hold link
# a's buffers, and to the pitch so that both upright seams of VDD_B lie midway
# between bump columns; a margin of two rows keeps the rails inside the die
lassign [master_size fakeram_256x128] buffer_width buffer_height
set halo 2.0
set edge_rows 2.5
set bump_pitch 40.0
set margin [expr {2 * $row_height}]
set rows [expr {int(ceil(($buffer_height + 2 * ($halo + $edge_rows)) / $row_height))}]
set height [expr {$rows * $row_height + 2 * $margin}]
set width [expr {max(1, int(($cell_area + $macro_area) / 0.60 / $height / $bump_pitch)) * $bump_pitch}]
set sites [expr {int(round(($width - 2 * $margin) / $site_width))}]
set width [expr {$sites * $site_width + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $margin
source $platform/openRoad/make_tracks.tcl
align_tracks
puts [format "outline %.3f x %.3f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $width $height $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $width / $height}]]

# buffers
# two facing pairs against the east edge, banks 0 and 1 sharing one channel
# and banks 2 and 3 the other; the read pins are the lowest 37 um of the pin
# edge, so R180 and MX turn them north, nearer the output stage
# each pin of a facing pair takes one upright track on M5 or M7 in the channel
set buffer_pins [llength [[[ord::get_db] findMaster fakeram_256x128] getMTerms]]
set channel [expr {max(2 * $halo, ceil(2 * $buffer_pins * 0.048 / 2))}]
set buffer_y [expr {($height - $buffer_height) / 2}]
lassign [instances_of fakeram_256x128] bank0 bank1 bank2 bank3
set edge [expr {$margin + $halo}]
set bank3_x [expr {$width - $edge - $buffer_width}]
set bank2_x [expr {$bank3_x - $channel - $buffer_width}]
set bank1_x [expr {$bank2_x - 2 * $halo - $buffer_width}]
set bank0_x [expr {$bank1_x - $channel - $buffer_width}]
place_macro -macro_name [$bank3 getName] -location [list $bank3_x $buffer_y] -orientation MX
place_macro -macro_name [$bank2 getName] -location [list $bank2_x $buffer_y] -orientation R180
place_macro -macro_name [$bank1 getName] -location [list $bank1_x $buffer_y] -orientation MX
place_macro -macro_name [$bank0 getName] -location [list $bank0_x $buffer_y] -orientation R180

# descriptor and clock model
# back to back with bank 0, pins west toward the lane's logic
lassign [master_size fakeram_256x64] descriptor_width descriptor_height
lassign [master_size fakeram7_128x64] clock_width clock_height
set column_x [expr {$bank0_x - 2 * $halo - $descriptor_width}]
set descriptor_y [expr {$height - $edge - $descriptor_height}]
set clock_y [expr {$descriptor_y - 2 * $halo - $clock_height}]
place_macro -macro_name [[instances_of fakeram_256x64] getName] -location [list $column_x $descriptor_y] -orientation R0
place_macro -macro_name [[instances_of fakeram7_128x64] getName] -location [list $column_x $clock_y] -orientation R0

# cam results
# against the north edge between ingest at the west edge and the column
lassign [master_size fakeram7_64x21] cam_width cam_height
set cam_x [expr {$column_x / 2}]
set cam_y [expr {$height - $edge - $cam_height}]
place_macro -macro_name [[instances_of fakeram7_64x21] getName] -location [list $cam_x $cam_y] -orientation R0

# pins
# link b's beats come from the always-on strip at the west, offers, grants and
# read data go east to the scheduler and output stage, and the rest comes
# from the south strip
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}
set west_ports [port_names {rx_*}]
set east_ports [port_names {offer_* grant beat_data* pcr_valid offset_*}]
# the spare crossings stand west of the buffers, where logic lies on both
# sides of the seam
set spare_ports [port_names {spare_*}]
set south_ports {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name ni $west_ports && $name ni $east_ports && $name ni $spare_ports} { lappend south_ports $name }
}
set_io_pin_constraint -region left:* -pin_names $west_ports
set_io_pin_constraint -region right:* -pin_names $east_ports
set_io_pin_constraint -region bottom:* -pin_names $south_ports
set_io_pin_constraint -region bottom:5-35 -pin_names $spare_ports
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo
tap_bare_rows TAPCELL_ASAP7_75t_R
