set constraints [file dirname [file normalize [info script]]]
set clk_period 1000
set axi_period 2000
source $constraints/clocks.sdc

# scan_en is held low in functional operation
set_case_analysis 0 [get_ports scan_en]

source $constraints/environment.sdc
source /opt/signoff/sdc.tcl
source $constraints/clk_ports.sdc
source $constraints/axi_ports.sdc
source $constraints/scan_ports.sdc
source $constraints/async_ports.sdc
