# TAP mode

set sdc_mode tap
set sdc_dir [file dirname [file normalize [info script]]]
source $sdc_dir/clocks.sdc

# Hold the test pins at their service values while the TAP is in use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/ports.sdc
source $sdc_dir/ingress.sdc
source $sdc_dir/egress.sdc
source $sdc_dir/axi.sdc
source $sdc_dir/jtag.sdc
source $sdc_dir/scan.sdc
source $sdc_dir/resets.sdc
source $sdc_dir/crossings.sdc
