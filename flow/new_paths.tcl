# Slack of the paths through the nets of a metal change, at one corner

# Read the flow platform's copy of the cell Liberty, which the sign-off times with
# The kit's own copy is a later revision whose cells are slower, so it read about 0.14 ns below the sign-off on the
# force_idle paths of release 2.1.
set corner [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
if {[llength $corner] != 1} {
  error "new_paths: name one corner, not $corner"
}
set liberty_variable STDCELL_[string toupper $corner]_LIB
set liberty [file join $::env(PLATFORM_DIR) lib [file tail $::env($liberty_variable)]]
if {![file readable $liberty]} {
  error "new_paths: no platform Liberty $liberty"
}
set ::env($liberty_variable) $liberty

source $::env(FLOW_DIR)/load.tcl

# Read the parasitics, and note the revision and extraction that the figures rest on
proc header_field {file pattern} {
  set channel [open $file]
  set found ""
  while {[gets $channel line] >= 0} {
    if {[regexp $pattern $line -> found]} {
      break
    }
  }
  close $channel
  if {$found eq ""} {
    error "new_paths: no $pattern in $file"
  }
  return $found
}
set spef [string map [list %CORNER% $corner] $::env(PARASITICS)]
read_spef $spef
set revision [header_field $liberty {Revision: ([0-9.]+)}]
set extractor [header_field $spef {^\*PROGRAM "([^"]*)"}]

# Report the worst setup and hold path through each new net, with its endpoint
set report [open $::env(REPORT_OUT) w]
puts $report "corner $corner, Liberty [file tail $liberty] revision $revision, parasitics $spef from $extractor,\
  derates of the constraints, pessimism removed; times in ns"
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
  set setup_path [lindex [find_timing_paths -through $pins -path_delay max] 0]
  set hold_path [lindex [find_timing_paths -through $pins -path_delay min] 0]
  set setup [get_property $setup_path slack]
  set hold [get_property $hold_path slack]
  puts $report [format "%-36s %s setup %7.3f hold %7.3f  %s  %s" $name $corner $setup $hold \
    [get_full_name [get_property $setup_path endpoint]] [get_full_name [get_property $hold_path endpoint]]]
  puts [format "new_paths: %-36s setup %.3f hold %.3f" $name $setup $hold]
}
close $report

# Write out the worst setup and hold path through any of them
report_checks -path_delay max -through $drivers -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  >> $::env(REPORT_OUT)
report_checks -path_delay min -through $drivers -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  >> $::env(REPORT_OUT)
