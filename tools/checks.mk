# Simulator commands of the scan shift and reset checks

# Run four-state, without timing, on at most two threads
CHECK_SIM = poppy sim -nospecify --threads 2 --build-threads 2
SCAN_SHIFT_SIM = $(CHECK_SIM) --top scan_shift_tb -f
RESET_X_SIM = $(CHECK_SIM) --top reset_x_tb -f
POWER_SIM = $(CHECK_SIM) --top tsf_slice_tb --top power_window -f
