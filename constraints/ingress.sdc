# Ingress ports

set ingress [get_ports {ing_data[*] ing_fp[*] ing_fabric_fp}]
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 2.9 $ingress
set_input_delay {*}$core_edge -min 0.0 $ingress
