# Reset pins

# Time the reset pins against a clock of their own, because no clock of the slice launches them
create_clock -name reset_pins -period $clk_period
set_input_delay 0.0 -clock reset_pins [get_ports {rst_n aresetn}]

# Bound rst_n to one core period and drop its removal and hold checks, because it is asynchronous to every clock and
# reaches only reset synchronizers in service, and every register through the bypass in scan test
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound aresetn the same way, because it reaches only the bus reset synchronizer in service, and the bus state of
# the AXI slave through the bypass in scan test. The synchronizer's output clears and releases that state and is
# timed against aclk like any other path from clk to aclk.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]
