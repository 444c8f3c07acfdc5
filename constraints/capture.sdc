# Scan capture mode

set sdc_mode capture
set sdc_dir [file dirname [file normalize [info script]]]
source $sdc_dir/clocks.sdc

# Hold test_mode high and scan_en low for the capture cycles
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/ports.sdc
source $sdc_dir/ingress.sdc
source $sdc_dir/egress.sdc
source $sdc_dir/axi.sdc
source $sdc_dir/jtag.sdc
source $sdc_dir/scan.sdc
source $sdc_dir/resets.sdc
source $sdc_dir/crossings.sdc
