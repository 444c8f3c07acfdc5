# Memory BIST mode, release 1.1

set eco_sdc_dir [file dirname [file normalize [info script]]]
source $eco_sdc_dir/../bist.sdc
source $eco_sdc_dir/../diagnosis.sdc
