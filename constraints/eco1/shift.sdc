# Scan shift mode, release 1.1

set eco_sdc_dir [file dirname [file normalize [info script]]]
source $eco_sdc_dir/../shift.sdc
source $eco_sdc_dir/../diagnosis.sdc
