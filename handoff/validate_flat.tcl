# Port slacks of the routed netlist at one corner

source $::env(FLOW_DIR)/load.tcl
set corner [lindex $corners 0]
read_spef [string map [list %CORNER% $corner] $::env(SPEF_IN)]
source $::env(HANDOFF_DIR)/port_slacks.tcl
