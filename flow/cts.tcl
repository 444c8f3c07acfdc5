# Clock trees of tsf_slice

source $::env(FLOW_DIR)/load.tcl

# Average the late arrival at the slow corner and the early one at the fast corner
proc mean_latency {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[string is double -strict $late] && [string is double -strict $early]} {
      set sum [expr {$sum + ($late + $early) / 2.0}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Estimate with the technology LEF's via resistances, 20 ohm a cut, which the final extraction and the
# sign-off take; the platform's 2 ohm left the routed tree's spread at 0.36 ns against 0.13 ns here
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 20.0e-3
}

# Lay out the root, spines and branch buffers of clk
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_plan.tcl

# Build the trees below the clock gates, then those below the branch buffers and of aclk and tck
# Given these nets alone, the tree builder leaves the planned root, spines and macro feeds as they are;
# given the clock, it put up to three levels of its own above each gate. It balances each net's tree
# on its own, and the next step balances them against each other. Leaf clusters hold eight sinks at
# most, the library's fanout limit. The branches clock in every cycle, so their leaves are the smaller
# buffer and no inverters, which took 1.4 mW off the full traffic for 0.02 ns of arrival.
set branch_buffers [lmap net $branch_nets {get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]}]
set_dont_touch [lmap cell $planned_cells {expr {[string match clk_branch* [get_full_name $cell]] ? [continue] : $cell}}]
set gated_nets [lmap gate [get_cells -hierarchical -filter "is_clock_gate == 1"] {output_net $gate}]
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) -clk_nets $gated_nets
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) \
  -sink_clustering_buffer $::env(CTS_BRANCH_LEAF_CELL) -no_inverters \
  -clk_nets [concat $branch_nets [get_nets -of_objects [get_ports aclk]] [get_nets -of_objects [get_ports tck]]]
set_propagated_clock [get_clocks -filter "is_virtual == 0" *]
source $::env(FLOW_DIR)/clock_balance.tcl

# Keep the planned cells and trunk wires through repair
set_dont_touch $branch_buffers
set_dont_touch [concat $trunk_nets $macro_nets]

# Delay the aclk tree until its registers see the clock with the clk registers
# The chip delivers both edges aligned at the pins, and the aclk tree is far smaller. The
# match is taken halfway between the corners, because the delay cells and the clk tree's wires
# scale apart.
set clk_pins [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins]
set aclk_pins [all_registers -clock aclk -rise_clock aclk -edge_triggered -clock_pins]
set aclk_net [get_nets -of_objects [get_ports aclk]]
set port_box [[[ord::get_db_block] findBTerm aclk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_box yMin] / double($dbu) - 10.0}]
set gap [expr {[mean_latency $clk_pins] - [mean_latency $aclk_pins]}]
set added 0
while {$added < $::env(CTS_ACLK_DELAY_LIMIT)} {
  set buffer [insert_buffer -buffer_cell $::env(CTS_ACLK_DELAY_CELL) -net $aclk_net \
    -buffer_name aclk_delay_$added -net_name aclk_delay_$added -location [list $port_x $port_y]]
  estimate_parasitics -placement
  set new_gap [expr {[mean_latency $clk_pins] - [mean_latency $aclk_pins]}]
  if {abs($new_gap) > abs($gap)} {
    remove_buffers [list $buffer]
    estimate_parasitics -placement
    break
  }
  set gap $new_gap
  set aclk_net [get_nets -of_objects [get_ports aclk]]
  incr added
}
puts [format "cts: %d delay cells on aclk, mean latency clk %.3f ns, aclk %.3f ns" $added \
  [mean_latency $clk_pins] [mean_latency $aclk_pins]]

# Read the constraints again, so that port budgets count from the built trees
set ::clock_tree_built 1
read_constraints
source $::env(FLOW_DIR)/repair_limits.tcl
estimate_parasitics -placement
puts [format "cts: before repair, setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Repair slew and load under the tighter limit, then setup, keeping the logic as synthesized
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::env(CTS_SETUP_MARGIN)

# Repair hold at both corners
source $::env(FLOW_DIR)/repair_hold.tcl

# Legalize the tree and the repair cells
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the flow's own view, and the share of hold cells
estimate_parasitics -placement
foreach corner $corners {
  puts [format "cts: %s corner, setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
source $::env(FLOW_DIR)/hold_cells.tcl

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
