# Port slacks of the timing model at one corner

read_liberty $::env(STDCELL_LIB)
read_liberty $::env(BLOCK_LIB)
read_verilog $::env(WRAPPER_VERILOG)
link_design $::env(WRAPPER)

# Clock and drive the model as the block's own constraints clock and drive the routed netlist
create_clock -name clk -period 7.142 [get_ports clk]
create_clock -name aclk -period 14.284 -waveform {0 7.142} [get_ports aclk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derate cells by 5% both ways, as the block's constraints do, when asked
# The model's setup and hold arcs already carry the block's derates, and its clock-to-output arcs do not.
if {$::env(DERATE)} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

source $::env(HANDOFF_DIR)/port_slacks.tcl
