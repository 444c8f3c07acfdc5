# Constraints of the read-back top

# Create the core, bus and TAP clocks
create_clock -name clk -period 7.142 [get_ports clk]
create_clock -name aclk -period 14.284 -waveform {0 7.142} [get_ports aclk]
create_clock -name tck -period 50.0 [get_ports tck]

# Set the uncertainty of every clock
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derate cells and nets by 5% both ways, as the block's own constraints do
# The block's clock-to-output arcs carry no derate, and without it they read up to 0.18 ns early at the
# slow corner, which is optimistic for setup and hold alike. Its setup and hold arcs already carry it.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Give each group of block pins its budget
# An input must reach the block within its budget after the launching edge, and an output leaves the
# chip its budget before the capturing edge. The resets are bounded to one core period, as in the
# block's own constraints.
set pin_budget(ingress) 2.9
set pin_budget(egress) 3.2
set pin_budget(axi) 7.1
set pin_budget(tap) [expr {0.4 * 50.0}]
set pin_budget(scan) [expr {0.4 * 7.142}]
set pin_budget(reset) 7.142
