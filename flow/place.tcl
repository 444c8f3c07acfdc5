# Detailed placement of tsf_slice

source $::env(FLOW_DIR)/load.tcl

# Repair slew, capacitance and fanout on placement wires
estimate_parasitics -placement
repair_design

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
