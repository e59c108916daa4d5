set outside [at_mean_arrival axi_clk]

set register_inputs [get_ports {s_axi_aresetn s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                                s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set_input_delay {*}$outside -max 1000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs

set register_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                                 s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_output_delay {*}$outside -max 1000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs
