set outside [at_mean_arrival clk]

set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $port_delay $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

set_output_delay {*}$outside -max $port_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
