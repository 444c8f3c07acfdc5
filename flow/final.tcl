# Final layout, netlist and parasitics of tsf_slice

source $::env(FLOW_DIR)/load.tcl

# Write the layout before extraction, which drops the router's patches
write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(NETLIST_OUT)
source $::env(FLOW_DIR)/hold_cells.tcl

# Extract with the technology LEF's via resistances, as the sign-off does
source $::env(FLOW_DIR)/lef_resistance.tcl
restore_lef_resistance final

# Extract with the kit's nominal rules and scale the capacitance for the slow and fast corners
# The kit's other rule sets lie 12% above and below the nominal one.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
set nominal_file [string map {%CORNER% typ} $::env(SPEF_OUT)]
write_spef $nominal_file
set channel [open $nominal_file]
set text [read $channel]
close $channel
foreach {corner scale} [list slow $::env(EXTRACTION_SCALE_SLOW) fast $::env(EXTRACTION_SCALE_FAST)] {
  if {[string first "*C_UNIT 1 PF" $text] < 0} {
    error "final: $nominal_file gives capacitance in other units than 1 PF"
  }
  set channel [open [string map [list %CORNER% $corner] $::env(SPEF_OUT)] w]
  puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $channel
}
puts "final: parasitics for typ, slow and fast written beside $nominal_file"
