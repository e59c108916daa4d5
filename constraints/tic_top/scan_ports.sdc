# chain 18 holds the axi_clk logic and every other chain is on clk
set core_in {}
set core_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain == 18} continue
  lappend core_in "scan_in\[$chain\]"
  lappend core_out "scan_out\[$chain\]"
}

# a fifth of the period outside the block on each side
set outside [at_mean_arrival clk]
set scan_budget [expr {0.2 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports $core_in]
set_input_delay {*}$outside -min 0 [get_ports $core_in]
set_output_delay {*}$outside -max $scan_budget [get_ports $core_out]
set_output_delay {*}$outside -min 0 [get_ports $core_out]

set outside [at_mean_arrival axi_clk]
set scan_budget [expr {0.2 * $axi_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[18]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[18]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[18]}]
