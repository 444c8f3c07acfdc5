# Drive and load at the pins

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Load the port budget helper
source /opt/signoff/sdc.tcl
