set outside [at_mean_arrival clk]

# codes from the top's halo alignment
set word_in [get_ports {in_data[*] in_valid in_bank}]
set_input_delay {*}$outside -max $port_delay $word_in
set_input_delay {*}$outside -min 0 $word_in

# corrected samples to the top's output registers
set word_out [get_ports {out_data[*] out_valid}]
set_output_delay {*}$outside -max $port_delay $word_out
set_output_delay {*}$outside -min 0 $word_out

# reset, from a register of the top
set_input_delay {*}$outside -max $port_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
