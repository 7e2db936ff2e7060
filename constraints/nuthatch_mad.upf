upf_version 2.1
set_design_top nuthatch_mad

# DOMAINS
create_power_domain PD_AON -include_scope
create_power_domain PD_MSG -elements {u_msg}

# SUPPLY PORTS AND NETS
create_supply_port VDD -direction in
create_supply_port VDD_MSG -direction in
create_supply_port VSS -direction in

create_supply_net VDD -domain PD_AON
create_supply_net VSS -domain PD_AON
create_supply_net VDD_MSG -domain PD_MSG
create_supply_net VSS -domain PD_MSG -reuse

connect_supply_net VDD -ports VDD
connect_supply_net VDD_MSG -ports VDD_MSG
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_AON -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_MSG -primary_power_net VDD_MSG -primary_ground_net VSS

# ISOLATION
# The clamps exist in the RTL as u_iso: kit AND gates outside the fence on VDD,
# so no cell is to be inserted for either strategy. Data and handshakes take
# the isolation register, which follows pwr_iso_en one core_clk cycle later.
set_isolation iso_msg_data -domain PD_MSG -applies_to outputs \
  -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal u_power/iso_n -isolation_sense low -location parent
# The scan outputs take the pin, because the isolation register is a scan flop
# and carries shift data
set_isolation iso_msg_scan -domain PD_MSG -elements {u_msg/scan_out} \
  -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal pwr_iso_en -isolation_sense high -location parent
# A clamp may be swapped to another flavour of the same gate on the routed
# database, since the swap keeps its pins and wires
use_interface_cell u_iso -domain PD_MSG -strategy {iso_msg_data iso_msg_scan} \
  -lib_cells {AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL}

# No level shifters or switches: VDD_MSG is switched off chip at the voltage of VDD
set_level_shifter no_shift_msg -domain PD_MSG -applies_to both -no_shift

# POWER STATES
add_port_state VDD -state {ON 0.70}
add_port_state VDD_MSG -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst nuthatch_mad_pst -supplies {VDD VDD_MSG VSS}
add_pst_state func -pst nuthatch_mad_pst -state {ON ON GND}
add_pst_state msg_off -pst nuthatch_mad_pst -state {ON OFF GND}
