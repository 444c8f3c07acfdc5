# Scan chains of a routed layout

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/metal_edit.tcl
source $::env(FLOW_DIR)/chain_trace.tcl

write_chains $::env(SCAN_CHAIN_FILE)
