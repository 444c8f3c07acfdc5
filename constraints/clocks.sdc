# Clocks and variation

# Pick the periods of the mode
if {$sdc_mode eq "shift"} {
    set clk_period 40.0
    set aclk_period 40.0
    set tck_period 40.0
} else {
    set clk_period 7.142
    set aclk_period [expr {2 * $clk_period}]
    set tck_period 50.0
}

# Create the core, bus and TAP clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period $aclk_period -waveform [list 0 [expr {$aclk_period / 2}]] [get_ports aclk]
create_clock -name tck -period $tck_period [get_ports tck]

# Set the uncertainty of every clock
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Add the 100 ps that the chip may leave between the clk and aclk pins to every path between the two
foreach {launch capture} {clk aclk aclk clk} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup 0.31
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold 0.15
}

# Derate cells and nets by 5% both ways
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Limit fanout to the library's 8
set_max_fanout 8 [current_design]
