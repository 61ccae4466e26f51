set_design_top oeta_rmx

# domains
create_power_domain always_on -include_scope
create_power_domain lane_b -elements {u_lane_b}

# supplies
create_supply_port VDD
create_supply_port VDD_B
create_supply_port VSS
create_supply_net VDD -domain always_on
create_supply_net VDD_B -domain lane_b
create_supply_net VSS -domain always_on
create_supply_net VSS -domain lane_b -reuse
connect_supply_net VDD -ports VDD
connect_supply_net VDD_B -ports VDD_B
connect_supply_net VSS -ports VSS
set_domain_supply_net always_on -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net lane_b -primary_power_net VDD_B -primary_ground_net VSS

# power states
add_port_state VDD -state {on 0.63}
add_port_state VDD_B -state {on 0.63} -state {off off}
add_port_state VSS -state {ground 0}
create_pst slice_states -supplies {VDD VDD_B VSS}
add_pst_state both_on -pst slice_states -state {on on ground}
add_pst_state b_off -pst slice_states -state {on off ground}

# isolation
# every output of the partition passes an AND gate of rmx_clamp on the
# always-on side, which b_isolate at 1 forces to 0; the cells are in the rtl,
# so the strategy maps onto them rather than asking for new ones
set_isolation lane_b_outputs -domain lane_b -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 -isolation_signal b_isolate -isolation_sense high \
  -location parent
map_isolation_cell lane_b_outputs -domain lane_b -lib_cells {AND2x2_ASAP7_75t_R}
