# Timing of a saved stage in one mode

source $::env(FLOW_DIR)/load.tcl

set mode $::env(MODE)
set report_file $::env(REPORT_OUT)

# Take wires from the placement, the global routes or each corner's extracted parasitics
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
if {$parasitics eq "placement" || $parasitics eq "global_routing"} {
  estimate_parasitics -$parasitics
} else {
  foreach corner $corners {
    read_spef -corner $corner [string map [list %CORNER% $corner] $parasitics]
  }
}

# Report slack for each corner, the worst paths and design rules
set summary [open $report_file.summary w]
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set worst [worst_slack -max {*}$scene]
  set total [total_negative_slack -max {*}$scene]
  set hold [worst_slack -min {*}$scene]
  set hold_total [total_negative_slack -min {*}$scene]
  puts [format "timing: %s %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
    $mode $corner $worst $total $hold $hold_total]
  puts $summary [format "%s %s %.3f %.3f %.3f %.3f" $mode $corner $worst $total $hold $hold_total]
}
close $summary
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $report_file
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $report_file
report_tns -digits 3 >> $report_file
report_wns -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

# Write the constraints as this session reads them, for the hand-off
if {[info exists ::env(SDC_OUT)]} {
  write_sdc $::env(SDC_OUT)
}
