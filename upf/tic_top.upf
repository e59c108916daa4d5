upf_version 2.1

set_design_top tic_top
set_scope .

# supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_CAL -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_CAL
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_CAL -ports VDD_CAL
connect_supply_net VSS -ports VSS

create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_CAL -function {power VDD_CAL} -function {ground VSS}

# power domains
create_power_domain PD_TOP -include_scope -supply {primary SS_AON}
create_power_domain PD_CAL -elements {u_cal} -supply {primary SS_CAL}

# supply states
# VDD_CAL is switched by the board regulator, so the block holds no switch cell and
# the rail's state is only declared here
add_port_state VDD -state {ON 0.70}
add_port_state VDD_CAL -state {CAL_ON 0.70} -state {CAL_OFF off}
add_port_state VSS -state {GND 0.00}

create_pst tic_pst -supplies {VDD VDD_CAL VSS}
add_pst_state run -pst tic_pst -state {ON CAL_ON GND}
add_pst_state cal_off -pst tic_pst -state {ON CAL_OFF GND}

# isolation
# the clamps are written in the RTL as AND cells (tic_iso_and) on the always-on side,
# passing while the enable is high, so this strategy only describes them and no
# tool is to insert further cells
set_isolation iso_cal_out -domain PD_CAL \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_supply_set SS_AON \
  -isolation_signal ISO_PASS_NET \
  -isolation_sense low \
  -location parent

# no retention: the region restarts from its reset after every power-up
