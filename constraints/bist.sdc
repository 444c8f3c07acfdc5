# Memory BIST mode

set sdc_mode bist
set sdc_dir [file dirname [file normalize [info script]]]
source $sdc_dir/clocks.sdc

# Hold the test pins at their service values while BIST runs
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Switch every macro to its BIST ports for the March part
set_case_analysis 1 [get_pins -hierarchical */A_BIST_EN]
set_case_analysis 1 [get_pins -hierarchical */B_BIST_EN]

source $sdc_dir/ports.sdc
source $sdc_dir/ingress.sdc
source $sdc_dir/egress.sdc
source $sdc_dir/axi.sdc
source $sdc_dir/jtag.sdc
source $sdc_dir/scan.sdc
source $sdc_dir/resets.sdc
source $sdc_dir/crossings.sdc
