# Routing of tsf_slice

source $::env(FLOW_DIR)/load.tcl
set report_dir $::env(REPORT_DIR)

proc report_slack {step} {
  foreach corner $::corners {
    puts [format "route: %s, %s corner, setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $step $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# Stop on more gcell edges over capacity than the limit
proc check_overflow {step edges report_file} {
  if {$edges > $::env(ROUTE_OVERFLOW_LIMIT)} {
    error "route: $step leaves $edges gcell edges over capacity, see $report_file"
  }
}

source $::env(FLOW_DIR)/repair_limits.tcl

# Route globally with the capacities of the placement stage's congestion map
source $::env(FLOW_DIR)/route_capacity.tcl
set edges [route_globally "global route" $report_dir/global_route.congestion.rpt -allow_congestion]
check_overflow "global route" $edges $report_dir/global_route.congestion.rpt

# Judge timing on the global routes, and repair it with a setup margin
# The global routes read 0.27 ns of setup better than the extracted layout on the map read-back paths.
estimate_parasitics -global_routing
report_slack "global route"
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::env(ROUTE_SETUP_MARGIN)
source $::env(FLOW_DIR)/repair_hold.tcl
detailed_placement
set edges [route_globally "repair" $report_dir/repair.congestion.rpt -end_incremental]
check_overflow "repair" $edges $report_dir/repair.congestion.rpt
estimate_parasitics -global_routing
report_slack "repair"

# Route in detail only where each clock nearly meets setup on the global routes
# Paths from scan_en and test_mode are left out, because the flow's constraints leave both pins
# free at the functional periods, where no mode times them.
set starts [all_registers -clock_pins]
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en test_mode}} {
    lappend starts $port
  }
}
foreach group {clk aclk tck} {
  set worst [get_property [lindex [find_timing_paths -from $starts -path_group $group -path_delay max -group_path_count 1] 0] slack]
  puts [format "route: %s setup WNS %.3f ns on the global routes" $group $worst]
  if {$worst < $::env(ROUTE_SETUP_LIMIT)} {
    error "route: $group misses setup by [format %.3f $worst] ns before detailed routing"
  }
}

# Protect gates from long wires with diodes, keeping 30% below each ratio
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_antennas -report_file $report_dir/antenna.rpt

# Fill the rows before detailed routing, with plain fill cells
# Decap cells break the Metal1 spacing rule beside the rails.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Route in detail on Metal1 to Metal5, and count what the router leaves
detailed_route -bottom_routing_layer $::env(DETAIL_ROUTE_BOTTOM_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $report_dir/route_drc.rpt -droute_time_limit $::env(DETAIL_ROUTE_TIME_LIMIT) -verbose 1

# Repair on the extracted layout and route again, where the make include names a way to
if {[info exists ::env(ROUTED_REPAIR)]} {
  source $::env(ROUTED_REPAIR)
}
set channel [open $report_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "route: the router leaves $violations violations"
check_antennas -report_file $report_dir/antenna_routed.rpt

write_db $::env(DB_OUT)
