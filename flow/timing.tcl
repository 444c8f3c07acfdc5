# Timing of a saved stage in one mode

source $::env(FLOW_DIR)/load.tcl

set mode $::env(MODE)
set report_file $::env(REPORT_OUT)
estimate_parasitics -placement

# Report slack, the worst paths and design rules
set worst [worst_slack -max]
set total [total_negative_slack -max]
set hold [worst_slack -min]
puts [format "timing: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $mode $worst $total $hold]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $report_file
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report_file
report_tns -digits 3 >> $report_file
report_wns -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
set summary [open $report_file.summary w]
puts $summary [format "%s %.3f %.3f %.3f" $mode $worst $total $hold]
close $summary
