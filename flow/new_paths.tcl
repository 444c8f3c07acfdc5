# Slack of the paths through the nets of a metal change, at one corner

source $::env(FLOW_DIR)/load.tcl

read_spef [string map [list %CORNER% $corners] $::env(PARASITICS)]

# Report the worst setup and hold path through each new net
set report [open $::env(REPORT_OUT) w]
set nets {}
foreach net [$block getNets] {
  if {[string match $::env(NEW_NETS) [string map {\\ {}} [$net getName]]]} {
    lappend nets [string map {\\ {}} [$net getName]]
  }
}
if {![llength $nets]} {
  error "new_paths: no net matches $::env(NEW_NETS)"
}
set drivers {}
foreach name [lsort $nets] {
  set pins [get_pins -of_objects [get_nets [string map {[ \\[ ] \\]} $name]] -filter "direction == output"]
  if {![llength $pins]} {
    error "new_paths: $name has no driver"
  }
  lappend drivers {*}$pins
  set setup [get_property [lindex [find_timing_paths -through $pins -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -through $pins -path_delay min] 0] slack]
  puts $report [format "%-36s %s setup %7.3f hold %7.3f" $name $corners $setup $hold]
  puts [format "new_paths: %-36s setup %.3f hold %.3f" $name $setup $hold]
}
close $report

# Write out the worst setup and hold path through any of them
report_checks -path_delay max -through $drivers -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  >> $::env(REPORT_OUT)
report_checks -path_delay min -through $drivers -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  >> $::env(REPORT_OUT)
