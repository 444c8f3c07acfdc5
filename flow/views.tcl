# Timing view and abstract of tsf_slice at one corner

# Load the layout with the constraints of the views, which set no driving cell
source $::env(FLOW_DIR)/load.tcl
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "views: one corner a session, not $corners"
}
read_spef [string map [list %CORNER% $corner] $::env(SPEF_IN)]

# Write the corner's Liberty view, named by its corner
write_timing_model -library_name $::env(DESIGN)_$corner [string map [list %CORNER% $corner] $::env(LIB_OUT)]

# Write the abstract once, from the session of the first corner
if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
