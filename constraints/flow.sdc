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

# Cut test_mode from the AXI ready outputs, because it is static in every mode and reaches them only through the
# reset bypass, which the sign-off modes hold by case analysis
set_false_path -from [get_ports test_mode] -to [get_ports {axi_awready axi_wready axi_arready}]
