set block [ord::get_db_block]
lassign [site_size asap7sc7p5t] site_width row_height
lassign [content_area rmx_lane_b] cell_area macro_area
set partition [$block findInst u_lane_b]
lassign [master_size rmx_lane_b] partition_width partition_height
set halo 2.0

# outline
# fixed at RTL freeze: 2:1, and the routed cells and srams of both levels,
# 23,900 um2 in runs 009 and 010, fill 54% of it; the synthesized cells grow
# about 20% through scan, the trees and repair, so the core is no longer
# sized from them; a margin of two rows keeps the rails inside the die
set rows 551
set sites 5510
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set margin [expr {2 * $row_height}]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $margin
source $platform/openRoad/make_tracks.tcl
align_tracks
puts [format "core %.3f x %.3f um, cells %.0f um2, macros and partition content %.0f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

# partition
# against the north edge, with an always-on strip of at least 10 um between it
# and the west edge for link b's pin registers and the rxb_tready clamp
set strip 10.0
set partition_x [expr {$margin + ceil(($strip + $halo) / $site_width) * $site_width}]
set partition_y [expr {$margin + $core_height - $partition_height}]
place_macro -macro_name u_lane_b -location [list $partition_x $partition_y] -orientation R0
set seam_y $partition_y

# link a's buffers
# two facing pairs against the south edge of the east column; MX and R180 put
# the read pins, the lowest 37 um of the pin edge, north, toward the output
# stage in the north-east corner
lassign [master_size fakeram_256x128] buffer_width buffer_height
set buffer_pins [llength [[[ord::get_db] findMaster fakeram_256x128] getMTerms]]
set channel [expr {max(2 * $halo, ceil(2 * $buffer_pins * 0.048 / 2))}]
set core_right [expr {$margin + $core_width}]
set buffer_y [expr {$margin + $halo}]
lassign [instances_of fakeram_256x128] bank0 bank1 bank2 bank3
set bank3_x [expr {$core_right - $halo - $buffer_width}]
set bank2_x [expr {$bank3_x - $channel - $buffer_width}]
set bank1_x [expr {$bank2_x - 2 * $halo - $buffer_width}]
set bank0_x [expr {$bank1_x - $channel - $buffer_width}]
place_macro -macro_name [$bank3 getName] -location [list $bank3_x $buffer_y] -orientation MX
place_macro -macro_name [$bank2 getName] -location [list $bank2_x $buffer_y] -orientation R180
place_macro -macro_name [$bank1 getName] -location [list $bank1_x $buffer_y] -orientation MX
place_macro -macro_name [$bank0 getName] -location [list $bank0_x $buffer_y] -orientation R180

# link a's descriptor, clock model and cam results
# in the south strip: the descriptor back to back with bank 0, pins west; the
# clock model faces it across a channel sized like the buffers'
lassign [master_size fakeram_256x64] descriptor_width descriptor_height
lassign [master_size fakeram7_128x64] clock_width clock_height
lassign [master_size fakeram7_64x21] cam_width cam_height
set small_pins [expr {[llength [[[ord::get_db] findMaster fakeram_256x64] getMTerms]] + [llength [[[ord::get_db] findMaster fakeram7_128x64] getMTerms]]}]
set small_channel [expr {max(2 * $halo, ceil($small_pins * 0.048 / 2))}]
set descriptor_x [expr {$bank0_x - 2 * $halo - $descriptor_width}]
set clock_x [expr {$descriptor_x - $small_channel - $clock_width}]
set cam_x [expr {$margin + $core_width / 4}]
place_macro -macro_name [[instances_of fakeram_256x64] getName] -location [list $descriptor_x $buffer_y] -orientation R0
place_macro -macro_name [[instances_of fakeram7_128x64] getName] -location [list $clock_x $buffer_y] -orientation MY
place_macro -macro_name [[instances_of fakeram7_64x21] getName] -location [list $cam_x $buffer_y] -orientation R0

# pins
# the pins of the last release, kept exactly: link a on the south half of the
# west edge, link b beside the partition and the time count at the seam; the
# output link east; apb, clocks, resets, test and isolation south.
# flow/oeta_rmx_pins.tcl is generated from that release's routed top
# (make frozen-pins)
set port_names [lsort [lmap port [get_ports *] { get_name $port }]]
source $flow/oeta_rmx_pins.tcl
set placed_names {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] != 1} {
    error "pin [$bterm getName] has [llength [$bterm getBPins]] shapes after the kept placement"
  }
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] is not placed by flow/oeta_rmx_pins.tcl"
  }
  lappend placed_names [$bterm getName]
}
if {[lsort $placed_names] ne $port_names} {
  error "the kept pins and the ports differ"
}
puts "pins: [llength $placed_names] placed as in the last release"

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo
tap_bare_rows TAPCELL_ASAP7_75t_R

# revision cells
# each bit's tie-high and tie-low side by side, one pair a row, fixed beside
# the register block so that a metal change finds both
set revision_x [expr {round(66.0 / $site_width) * $site_width}]
set revision_y 28.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc row_is_free {block x0 x1 y} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set box [$inst getBBox]
    if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] < $x1 && [$box xMax] > $x0} { return 0 }
  }
  return 1
}
set first_row [expr {int(ceil(($revision_y - $margin) / $row_height))}]
for {set bit 0} {$bit < 8} {incr bit} {
  set high [$block findInst "u_regs.g_revision\[$bit\].u_high"]
  set low [$block findInst "u_regs.g_revision\[$bit\].u_low"]
  if {$high eq "NULL" || $low eq "NULL"} { error "revision bit $bit has no pair of tie cells" }
  set y [expr {round(($margin + ($first_row + $bit) * $row_height) * $dbu)}]
  set x [expr {round($revision_x * $dbu)}]
  set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
  while {![row_is_free $block $x [expr {$x + $width}] $y]} {
    incr x [expr {round($site_width * $dbu)}]
  }
  set orient R0
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} { set orient [$row getOrient] }
  }
  $high setOrient $orient
  $low setOrient $orient
  $high setLocation $x $y
  $low setLocation [expr {$x + [[$high getMaster] getWidth]}] $y
  foreach inst [list $high $low] {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
  }
}
puts "revision cells: 8 pairs from row $first_row"
