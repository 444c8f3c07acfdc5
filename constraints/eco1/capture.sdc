# Scan capture mode, release 1.1

set eco_sdc_dir [file dirname [file normalize [info script]]]
source $eco_sdc_dir/../capture.sdc
source $eco_sdc_dir/../diagnosis.sdc
