set constraints [file dirname [file normalize [info script]]]
set clk_period 10000
source $constraints/clocks.sdc

# scan enable held high for shift at 100 MHz
set_case_analysis 1 [get_ports scan_en]

source $constraints/environment.sdc
source /opt/signoff/sdc.tcl
source $constraints/word_ports.sdc
source $constraints/coefficient_ports.sdc
source $constraints/scan_ports.sdc
