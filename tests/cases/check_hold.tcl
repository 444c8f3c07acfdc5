# Hold cell area of a saved stage

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/hold_cells.tcl
