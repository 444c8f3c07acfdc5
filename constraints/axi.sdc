# AXI4-Lite ports

set axi_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set bus_edge [at_mean_arrival aclk]
set_input_delay {*}$bus_edge -max 7.1 $axi_inputs
set_input_delay {*}$bus_edge -min 0.0 $axi_inputs
set_output_delay {*}$bus_edge -max 7.1 $axi_outputs
set_output_delay {*}$bus_edge -min 0.0 $axi_outputs
