# Synthesis and layout

# Time the functional clocks, and leave scan_en and test_mode free so that shift paths get hold repair too
set sdc_mode flow
set sdc_dir [file dirname [file normalize [info script]]]
source $sdc_dir/clocks.sdc

source $sdc_dir/ports.sdc
source $sdc_dir/ingress.sdc
source $sdc_dir/egress.sdc
source $sdc_dir/axi.sdc
source $sdc_dir/jtag.sdc
source $sdc_dir/scan.sdc
source $sdc_dir/resets.sdc
source $sdc_dir/crossings.sdc
