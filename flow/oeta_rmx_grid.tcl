# supplies
# everything but the partition runs on the always-on VDD; the partition's
# VDD_B pins meet the switched rail of the bumps over the north
source $flow/oeta_rmx_supplies.tcl
global_connect
# VDD_B is a secondary supply, so the always-on straps name their nets
set_voltage_domain -power VDD -ground VSS -secondary_power VDD_B

# bump grid
# 40 um, supply and ground alternating; columns and rows stand 20 um from the
# partition's edges, so that every seam lies midway between two of them
set block [ord::get_db_block]
lassign [[$block findInst u_lane_b] getLocation] partition_x partition_y
set partition_x [microns $partition_x]
set partition_y [microns $partition_y]
set core_x [microns [[$block getCoreArea] xMin]]
set core_y [microns [[$block getCoreArea] yMin]]
set bump_pitch 40.0
set bump_column [expr {$partition_x + $bump_pitch / 2}]
set bump_row [expr {$partition_y - $bump_pitch / 2}]

# M8 and M9 mesh
# seven pairs of 1.8 um straps to a bump pitch, the widest under the 2 um
# limit; under each bump column and row the supply strap lies a quarter pair
# below and the ground strap a quarter pair above its centre; the pitch is
# rounded down to the nanometre, so that both meshes share their tracks
set mesh_pitch 5.714
set mesh_width 1.8
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
proc mesh_offset {bump origin pitch} {
  set step [expr {round(1000 * $pitch)}]
  set supply [expr {round(1000 * $bump) - $step / 4 - round(1000 * $origin)}]
  expr {((($supply % $step) + $step) % $step) / 1000.0}
}

# always-on cells
# rails on M1 and M2, straps up to M7, and the mesh that the bumps feed; as in
# the partition, M5 is dense because the via stacks down to the rails carry
# most of the drop
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [mesh_offset $bump_row $core_y $mesh_pitch] -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [mesh_offset $bump_column $core_x $mesh_pitch] -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default vias between M6 and M7 stand too close for the spacing rule of V6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# the default vias between M8 and M9 break the spacing of the cut layer
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partition
# the same mesh on VDD_B and VSS, on the same tracks, over the partition's M7
# pins; the always-on mesh stops at its halo
define_pdn_grid -name lane_b -voltage_domains Core -macro -instances u_lane_b -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid lane_b -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [mesh_offset $bump_row $partition_y $mesh_pitch] -nets {VDD_B VSS}
add_pdn_stripe -grid lane_b -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [mesh_offset $bump_column $partition_x $mesh_pitch] -nets {VDD_B VSS}
add_pdn_connect -grid lane_b -layers {M7 M8}
add_pdn_connect -grid lane_b -layers {M8 M9} -cut_pitch 0.114

# link a's srams
# their supply pins are M4 bars across the macro; each macro's current enters
# through the straps over it, so they are denser there than over cells
# a narrow halo, so that the always-on straps still reach the rails of the
# rows beside each macro
define_pdn_grid -name srams -voltage_domains Core -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_128x64} \
  -orient {R0 R180 MX MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.2 -nets {VDD VSS}
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}

# the cam's result memory is 5.5 um wide, too narrow for the straps above and
# for the M7 pitch, so it has M7 straps of its own up to the mesh
define_pdn_grid -name cam_srams -voltage_domains Core -macro -cells {fakeram7_64x21} \
  -orient {R0 R180 MX MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid cam_srams -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid cam_srams -layer M6 -width 0.288 -spacing 0.096 -pitch 0.9 -offset 0.2 -nets {VDD VSS}
add_pdn_stripe -grid cam_srams -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7 -offset 0.6 -nets {VDD VSS}
add_pdn_connect -grid cam_srams -layers {M4 M5}
add_pdn_connect -grid cam_srams -layers {M5 M6}
add_pdn_connect -grid cam_srams -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid cam_srams -layers {M7 M8}

pdngen

# ground across the seam
# the two meshes' VSS straps lie on the same tracks and stop short of each
# other at the partition's halo; straps that meet across an edge are redrawn
# as one, so that VSS is one net in metal, while the VDD and VDD_B straps stay
# apart; the grid analysis does not join shapes that merely overlap
proc join_straps {net_name layer_name edges max_gap} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set tracks [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} { continue }
      if {$vertical} {
        dict lappend tracks [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax] $box]
      } else {
        dict lappend tracks [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax] $box]
      }
    }
  }
  set joined [odb::dbSWire_create $net ROUTED]
  set count 0
  dict for {track spans} $tracks {
    lassign $track low high
    set spans [lsort -integer -index 0 $spans]
    set run [list [lindex $spans 0]]
    foreach span [lrange $spans 1 end] {
      set end [lindex $run end 1]
      set start [lindex $span 0]
      set at_edge 0
      foreach edge $edges {
        if {$end <= $edge && $edge <= $start} { set at_edge 1 }
      }
      if {$at_edge && $start - $end <= $max_gap} {
        lappend run $span
        incr count
        continue
      }
      merge_run $joined $layer $vertical $low $high $run
      set run [list $span]
    }
    merge_run $joined $layer $vertical $low $high $run
  }
  return $count
}
proc merge_run {swire layer vertical low high run} {
  if {[llength $run] < 2} { return }
  set first [lindex $run 0 0]
  set last [lindex $run end 1]
  foreach span $run { odb::dbSBox_destroy [lindex $span 2] }
  if {$vertical} {
    odb::dbSBox_create $swire $layer $low $first $high $last STRIPE
  } else {
    odb::dbSBox_create $swire $layer $first $low $last $high STRIPE
  }
}
set partition_box [[$block findInst u_lane_b] getBBox]
set max_gap [expr {round(12.0 * [$block getDbUnitsPerMicron])}]
set joined_m8 [join_straps VSS M8 [list [$partition_box xMin] [$partition_box xMax]] $max_gap]
set joined_m9 [join_straps VSS M9 [list [$partition_box yMin] [$partition_box yMax]] $max_gap]
puts "ground straps joined across the seam: $joined_m8 on M8, $joined_m9 on M9"
