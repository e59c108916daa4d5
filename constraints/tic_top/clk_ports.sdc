set outside [at_mean_arrival clk]

# converter data
set converter [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$outside -max 450 $converter
set_input_delay {*}$outside -min 0 $converter

# corrected data to the transport
set transport [get_ports {jtx_data[*] jtx_valid}]
set_output_delay {*}$outside -max 400 $transport
set_output_delay {*}$outside -min 0 $transport

# core reset, from the same back end as the converter data
set_input_delay {*}$outside -max 450 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
