# Timing view and abstract of tsf_slice at one corner

# Drop the driving cells at the ports, which the timing model would count into every arc
rename set_driving_cell {}
proc set_driving_cell {args} {}

source $::env(FLOW_DIR)/load.tcl
set corner [lindex $corners 0]
read_spef [string map [list %CORNER% $corner] $::env(SPEF_IN)]

# Write the corner's Liberty view, named by its corner
write_timing_model -library_name $::env(DESIGN)_$corner [string map [list %CORNER% $corner] $::env(LIB_OUT)]

# Write the abstract once, from the session of the first corner
if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
