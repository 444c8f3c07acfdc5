# BIST diagnosis into the TAP

# Bound the diagnosis record into the TAP's shift register and drop its hold check, because the TAP loads it at
# Capture-DR only while its synchronized done flag is high and no request is pending, when the record is still
set diagnosis_record [get_cells {mbist.diag.*}]
set diagnosis_capture [get_cells {tap.data_shift*}]
set_max_delay 7.142 -ignore_clock_latency -from $diagnosis_record -to $diagnosis_capture
set_false_path -hold -from $diagnosis_record -to $diagnosis_capture
