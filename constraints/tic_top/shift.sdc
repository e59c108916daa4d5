set constraints [file dirname [file normalize [info script]]]
set clk_period 10000
set axi_period 10000
source $constraints/clocks.sdc

# scan shift, with the isolation clamps held open by scan_en
set_case_analysis 1 [get_ports scan_en]

source $constraints/environment.sdc
source /opt/signoff/sdc.tcl
source $constraints/clk_ports.sdc
source $constraints/axi_ports.sdc
source $constraints/scan_ports.sdc
source $constraints/async_ports.sdc
