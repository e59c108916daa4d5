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
# The board regulator switches VDD_CAL, so the block holds no switch cell and
# only declares the rail's states.
add_port_state VDD -state {ON 0.70}
add_port_state VDD_CAL -state {CAL_ON 0.70} -state {CAL_OFF off}
add_port_state VSS -state {GND 0.00}

create_pst tic_pst -supplies {VDD VDD_CAL VSS}
add_pst_state run -pst tic_pst -state {ON CAL_ON GND}
add_pst_state cal_off -pst tic_pst -state {ON CAL_OFF GND}

# isolation
# Every output of the region passes an AND clamp on the always-on side, written
# in the RTL (u_clamp_read, u_clamp_write and u_clamp_status, each a tic_iso_and
# of AND2 cells, which repair may size and swap between flavours). The clamps
# pass while isolation_pass is high,
# which is the isolation register's inverse ORed with scan_en. The strategy
# describes those cells, and no tool is to insert others.
set_isolation iso_cal_outputs -domain PD_CAL \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_signal isolation_pass \
  -isolation_sense low \
  -isolation_supply SS_AON \
  -location parent

use_interface_cell cal_clamp -strategy iso_cal_outputs -domain PD_CAL \
  -lib_cells {AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_R
              AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_R AND2x6_ASAP7_75t_L}

# no retention: the region restarts from its reset after every power-up
