# supplies
# the block's cells and srams run on the switched rail, which it brings out
# as VDD_B
add_global_connection -net VDD_B -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD_B -ground VSS

# standard cells
# rails on M1 and M2, straps up to M7, where the top joins the grid; most of
# the rails' drop is in the via stacks down from M5, so M5 is the dense layer
define_pdn_grid -name lane_b -voltage_domains Core -pins M7
add_pdn_stripe -grid lane_b -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane_b -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane_b -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid lane_b -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid lane_b -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid lane_b -layers {M1 M2}
add_pdn_connect -grid lane_b -layers {M2 M5}
add_pdn_connect -grid lane_b -layers {M5 M6}
# the default vias between M6 and M7 stand too close for the spacing rule of V6
add_pdn_connect -grid lane_b -layers {M6 M7} -cut_pitch {0.34 0.08}

# srams
# their supply pins are M4 bars across the macro; each macro's current enters
# through the straps over it, so they are denser there than over cells
define_pdn_grid -name srams -voltage_domains Core -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_128x64} \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.2
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}

# the cam's result memory is 5.5 um wide, too narrow for the straps above
define_pdn_grid -name cam_srams -voltage_domains Core -macro -cells {fakeram7_64x21} \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid cam_srams -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_stripe -grid cam_srams -layer M6 -width 0.288 -spacing 0.096 -pitch 0.9 -offset 0.2
add_pdn_connect -grid cam_srams -layers {M4 M5}
add_pdn_connect -grid cam_srams -layers {M5 M6}
add_pdn_connect -grid cam_srams -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
