set constraints [file dirname [file normalize [info script]]]
set clk_period 1000
set axi_period 2000
source $constraints/clocks.sdc

# scan_en is held low in functional operation
set_case_analysis 0 [get_ports scan_en]

# With VDD_CAL off the isolation register holds every clamp closed, so each
# net leaving the region is a constant 0 on the always-on side. Holding the
# clamps' enable removes the region's paths, which carry nothing in this mode.
set_case_analysis 0 [get_pins {u_clamp_*.u_clamp/B}]

source $constraints/environment.sdc
source /opt/signoff/sdc.tcl
source $constraints/clk_ports.sdc
source $constraints/axi_ports.sdc
source $constraints/scan_ports.sdc
source $constraints/async_ports.sdc
