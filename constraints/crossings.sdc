# TAP and core clock crossings

# Bound the BIST request on its way into the clk synchronizer and drop its hold check, because tck is asynchronous to clk
set request_sync [get_pins {mbist.request_sync.stage[0]*/D}]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks tck] -to $request_sync
set_false_path -hold -from [get_clocks tck] -to $request_sync

# Bound the acknowledge, busy, done and core-ready flags on their way into the TAP's synchronizers the same way
set flag_syncs [get_pins {tap.ack_sync.stage[0]*/D tap.busy_sync.stage[0]*/D tap.done_sync.stage[0]*/D tap.ready_sync.stage[0]*/D}]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk] -to $flag_syncs
set_false_path -hold -from [get_clocks clk] -to $flag_syncs

# Bound the BIST result into the TAP's copy, which loads it only while the synchronized done flag shows it stable
set status_copy [get_cells {tap.status_pass* tap.status_fail*}]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk] -to $status_copy
set_false_path -hold -from [get_clocks clk] -to $status_copy

# Bound the SCAN_CTRL settings into the clock gates and memory enables, because they are static tck registers set
# through the TAP before scan capture starts and only act while test_mode is high
set scan_settings [get_cells {tap.scan_ctrl_gates_open* tap.scan_ctrl_mem_idle*}]
set_max_delay 7.142 -ignore_clock_latency -from $scan_settings -to [get_clocks clk]
set_false_path -hold -from $scan_settings -to [get_clocks clk]

# Bound the diagnosis record into the TAP's shift register and drop its hold check, because the TAP loads it at
# Capture-DR only while its synchronized done flag is high and no request is pending, when the record is still
set diagnosis_record [get_cells {mbist.diag.*}]
set diagnosis_capture [get_cells {tap.data_shift*}]
set_max_delay 7.142 -ignore_clock_latency -from $diagnosis_record -to $diagnosis_capture
set_false_path -hold -from $diagnosis_record -to $diagnosis_capture
