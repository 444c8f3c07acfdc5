# Scan and test pins

# Give the scan pins 40% of the core clock period, which is the shift period in shift mode
set scan_budget [expr {0.4 * $clk_period}]
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set scan_outputs [get_ports {scan_out[*]}]
set scan_edge [at_mean_arrival clk]
set_input_delay {*}$scan_edge -max $scan_budget $scan_inputs
set_input_delay {*}$scan_edge -min 0.0 $scan_inputs
set_output_delay {*}$scan_edge -max $scan_budget $scan_outputs
set_output_delay {*}$scan_edge -min 0.0 $scan_outputs

# Bound the chain hops between tck and the core clocks outside shift, because the clocks are asynchronous there and the
# hops carry data only while scan_en is high; each hop starts at a lockup latch on the launching clock
if {$sdc_mode ne "shift" && [llength [get_cells -quiet scan_lockup_*]] > 0} {
    set tap_lockups [all_registers -clock tck -level_sensitive -cells]
    set core_lockups [all_registers -clock {clk aclk} -level_sensitive -cells]
    set_max_delay 7.142 -ignore_clock_latency -from $tap_lockups -to [get_clocks {clk aclk}]
    set_false_path -hold -from $tap_lockups -to [get_clocks {clk aclk}]
    set_max_delay 7.142 -ignore_clock_latency -from $core_lockups -to [get_clocks tck]
    set_false_path -hold -from $core_lockups -to [get_clocks tck]
}
