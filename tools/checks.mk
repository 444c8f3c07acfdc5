# Simulator commands of the scan shift and reset checks

# Run four-state, without timing, on at most two threads
CHECK_SIM = poppy sim -nospecify --threads 2 --build-threads 2
SCAN_SHIFT_SIM = $(CHECK_SIM) --top scan_shift_tb -f
RESET_X_SIM = $(CHECK_SIM) --top reset_x_tb -f
POWER_SIM = $(CHECK_SIM) --top tsf_slice_tb --top power_window -f

# Simulator commands of the timed runs and the scan capture check

# Run four-state with every timing check, on at most two threads
TIMED_SIM = poppy sim --threads 2 --build-threads 2
TIMED_BENCH_SIM = $(TIMED_SIM) --top tsf_slice_tb --top scan_input_monitor -f
TIMED_SHIFT_SIM = $(TIMED_SIM) --top scan_shift_tb -f
SCAN_CAPTURE_SIM = $(TIMED_SIM) --top scan_capture_tb -f
UNTIMED_CAPTURE_SIM = $(CHECK_SIM) --top scan_capture_tb -f

# Annotate one corner's SDF on the instance $(1): late values at the slow corner, early ones at the fast corner.
# The SRAM model has no specify block, so the simulator times it at its pins, and the wires into the output
# ports are annotated too.
TIMED_SDF_VALUES_slow = max
TIMED_SDF_VALUES_fast = min
timed_sdf = -sdf $(TIMED_SDF_VALUES_$(2)):$(1)=$(3) -sdf_macro RM_IHPSG13_2P_256x32_c2_bm_bist -sdf_port_wires
timed_report = -tchk_report $(1)

# Read the simulator's annotation line and its violation report.
# The wires into the output ports (0.2 to 0.4 ps) lie below the netlist's 10 ps precision and count as not applied,
# so only cells, paths and checks must all be applied.
TIMED_LOG_FORMAT = --annotation '^\[sdf\] ' --annotation-matched '([0-9]+)/([0-9]+) matched' \
  'IOPATH ([0-9]+) \(([0-9]+) applied' 'TIMINGCHECK ([0-9]+) \(([0-9]+) applied' \
  --annotation-zero '([0-9]+) not found' '([0-9]+) CELLTYPE mismatch' '([0-9]+) unresolved' 'parse errors ([0-9]+)' \
  'skipped constructs ([0-9]+)' \
  --time-column t_event --check-column check --instance-column instance --time-unit-ns 0.001

# Simulator command of the reset phase sweeps

# Run four-state with every timing check reporting and its notifier at rest, on one thread
RESET_PHASE_SIM = poppy sim --threads 1 --build-threads 1 +no_notifier --top reset_phase_tb -f
