# Egress ports

set egress [get_ports {egr_data[*] egr_fp[*]}]
set core_edge [at_mean_arrival clk]
set_output_delay {*}$core_edge -max 3.2 $egress
set_output_delay {*}$core_edge -min 0.0 $egress
