set outside [at_mean_arrival clk]

# coefficient bus from the distribution pipeline; slice_group is tied at the top
# but keeps a budget, since each copy of the tile sees another value
set coefficient_in [get_ports {cb_valid cb_bank cb_slice[*] cb_index[*] cb_data[*] slice_group[*]}]
set_input_delay {*}$outside -max $port_delay $coefficient_in
set_input_delay {*}$outside -min 0 $coefficient_in
