# SDF of the routed layout at one corner

source $::env(FLOW_DIR)/load.tcl
set corner [lindex $corners 0]
read_spef [string map [list %CORNER% $corner] $::env(SPEF_IN)]

# Free the test pins, because the timed runs cover scan shift and capture as well as service
unset_case_analysis [get_ports {test_mode scan_en}]

# Write every arc, also those that no mode of the constraints times
write_sdf -divider / -digits 4 -compute_unused_arcs $::env(SDF_OUT)
puts "sdf: $corner corner written to $::env(SDF_OUT)"
