# Metal change: revision straps

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/route_capacity.tcl
source $::env(FLOW_DIR)/metal_edit.tcl

set start_cells [cell_record $block]

# Move the straps to the wanted revision
global_route -start_incremental
set changed [restrap $block $::env(METAL_REVISION)]
global_route -end_incremental

set violations [route_changes]
check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt

check_cells_unchanged $block $start_cells
if {$violations} {
  error "metal_change: the router leaves $violations violations"
}
puts "metal_change: [llength $changed] nets changed and routed again, no cell added, moved or resized"

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(NETLIST_OUT)
