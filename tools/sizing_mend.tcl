# Setup mend of the sizing stage, by the router's own repair of a routed layout

# Extract with the kit's nominal rules and the technology LEF's via resistances, repair setup, route
# again and keep only the rounds that gain. Hold keeps its margin, and the logic keeps its form.
proc mend_setup {margin report_dir} {
  repair_routed_timing -setup_margin $margin -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -extract_args [list -ext_model_file $::env(EXTRACTION_RULES)] -repair_args [list -skip_pin_swap] \
    -route_args [list -output_drc $report_dir/mended_drc.rpt -droute_time_limit $::env(DETAIL_ROUTE_TIME_LIMIT)]
}
