# Detailed placement of tsf_slice

source $::env(FLOW_DIR)/load.tcl

# Put a buffer behind every input and ahead of every output that switches, as a block's ports need
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout on placement wires
estimate_parasitics -placement
repair_design
global_connect

# Legalize and tidy
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the flow's own view of the placed design
estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_tns

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)

# Route globally for a congestion map only, with the capacities the routing stage will use
source $::env(FLOW_DIR)/route_capacity.tcl
route_globally placement $::env(REPORT_DIR)/congestion.rpt -allow_congestion
