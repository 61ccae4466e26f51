# supplies
# everything but the partition runs on the always-on VDD; the partition's
# VDD_B pins meet the switched rail of the bumps over the north
source $flow/oeta_rmx_supplies.tcl
global_connect
# VDD_B is a secondary supply, so the always-on straps name their nets
set_voltage_domain -power VDD -ground VSS -secondary_power VDD_B

# always-on cells
# rails on M1 and M2, straps up to M7, and the M8 and M9 mesh that the bumps feed
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 20.0 -offset 5.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 20.0 -offset 5.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default vias between M6 and M7 stand too close for the spacing rule of V6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# the default vias between M8 and M9 break the spacing of the cut layer
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partition
# its grid ends in VDD_B and VSS straps on M7, which M8 straps of its own
# cross; the always-on M9 mesh runs on over it, so that its VSS straps join
# the partition's ground in metal
define_pdn_grid -name lane_b -voltage_domains Core -macro -instances u_lane_b -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid lane_b -layer M8 -width 1.6 -spacing 1.0 -pitch 20.0 -offset 5.0 -nets {VDD_B VSS}
add_pdn_connect -grid lane_b -layers {M7 M8}
add_pdn_connect -grid lane_b -layers {M8 M9} -cut_pitch 0.114

# link a's srams
# their supply pins are M4 bars across the macro, which the M5 straps cross
define_pdn_grid -name srams -voltage_domains Core -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x21} \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
