# Repair of the routed layout, by the router's own command

# Extract with the kit's nominal rules, repair, route again and keep only the rounds that gain
# The setup margin stands for the slow corner's capacitance, 12% above the nominal extraction,
# and the logic keeps its form, as in the earlier repairs.
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(EXTRACTION_RULES)] -repair_args [list -skip_pin_swap] \
  -route_args [list -output_drc $report_dir/route_drc.rpt -droute_time_limit $::env(DETAIL_ROUTE_TIME_LIMIT)]
