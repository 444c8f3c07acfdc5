# TAP ports

# Give the TAP pins 40% of the TCK period; trst_n releases the TAP directly and is timed like tms
set tap_budget [expr {0.4 * $tck_period}]
set tap_inputs [get_ports {tms tdi trst_n}]
set tap_outputs [get_ports {tdo tdo_en}]
set tap_edge [at_mean_arrival tck]
set_input_delay {*}$tap_edge -max $tap_budget $tap_inputs
set_input_delay {*}$tap_edge -min 0.0 $tap_inputs
set_output_delay {*}$tap_edge -max $tap_budget $tap_outputs
set_output_delay {*}$tap_edge -min 0.0 $tap_outputs
