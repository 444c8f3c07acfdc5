# Reset pins

# Time the reset pins against a clock of their own, because no clock of the slice launches them
create_clock -name reset_pins -period $clk_period
set_input_delay 0.0 -clock reset_pins [get_ports {rst_n aresetn}]

# Bound rst_n to one core period and drop its removal and hold checks, because it is asynchronous to every clock and
# reaches only reset synchronizers in service, and every register through the bypass in scan test
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound aresetn the same way, because it clears the AXI handshake outputs directly and reaches the rest of the slave
# only through a synchronizer
set_max_delay 7.142 -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]
