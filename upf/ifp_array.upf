upf_version 2.1

# DOMAINS
create_power_domain PD_TOP -include_scope
create_power_domain PD_ARRAY -elements {u_tile0 u_tile1 u_tile2 u_tile3}

# SUPPLY PORTS AND NETS
create_supply_port VDD_AON
create_supply_port VDD_ARRAY
create_supply_port VSS

create_supply_net VDD_AON
create_supply_net VDD_ARRAY
create_supply_net VSS

connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_ARRAY -ports VDD_ARRAY
connect_supply_net VSS -ports VSS

create_supply_set SS_TOP -function {power VDD_AON} -function {ground VSS}
create_supply_set SS_ARRAY -function {power VDD_ARRAY} -function {ground VSS}

associate_supply_set SS_TOP -handle PD_TOP.primary
associate_supply_set SS_ARRAY -handle PD_ARRAY.primary

# POWER STATES
add_power_state SS_TOP -state ON {-supply_expr {power == {FULL_ON 1.2} && ground == {FULL_ON 0.0}}}
add_power_state SS_ARRAY -state ON {-supply_expr {power == {FULL_ON 1.2} && ground == {FULL_ON 0.0}}}
add_power_state SS_ARRAY -state OFF {-supply_expr {power == OFF && ground == {FULL_ON 0.0}}}

# Both rails are at 1.2 V, so no level shifter is needed, and VDD_ARRAY is
# switched by the payload's regulator, so there is no switch cell.

# ISOLATION
# Every tile output is clamped to 0 in the always-on top by an AND gate of the
# library, enabled by the power sequencer while the array is off.
set_isolation iso_array_outputs -domain PD_ARRAY -applies_to outputs \
    -isolation_supply SS_TOP -clamp_value 0 \
    -isolation_signal u_power_ctrl/clamp_pass -isolation_sense low \
    -location parent
map_isolation_cell iso_array_outputs -domain PD_ARRAY -lib_cells {sg13g2_and2_1}
