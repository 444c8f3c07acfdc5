# TDM fabric slice limits

kind = "block"
kit = "ihp-sg13g2"

# Planned 32,000 instances; this is a ceiling at twice that
cells = 64000

# 2% per rail at 1.25 times the peak workload, judged at the workload itself
[limits]
ir_drop_pct = 1.6

# Signals on Metal1 to Metal5, grid up to TopMetal1; TopMetal2 belongs to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core, AXI4-Lite and TAP clocks
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist", "tap"]
period_ns = 7.142

[[timing.clock]]
name = "aclk"
modes = ["func", "capture", "bist", "tap"]
period_ns = 14.284

[[timing.clock]]
name = "tck"
modes = ["func", "capture", "bist", "tap"]
period_ns = 50.0

# Scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.21]

# Ingress, west edge
[[timing.port]]
name = "ing_*"
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 2.9]

# Egress, east edge
[[timing.port]]
name = "egr_*"
modes = ["func", "capture", "bist", "tap"]
output_ns = [0.0, 3.2]

# AXI4-Lite, north edge
[[timing.port]]
name = "axi_*"
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 7.1]
output_ns = [0.0, 7.1]

# TAP pins at 40% of the TCK period; trst_n releases the TAP directly
[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en", "trst_n"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan pins at 40% of the shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drive and load at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# One byte per cycle on each of the four egress ports
[[goal]]
figure = "bench_egress_gbps"
min = 4.47

# Ingress frame pulse to egress frame pulse within one frame plus 16 cycles
[[goal]]
figure = "latency_over_frame_cycles"
value = "bench_max_latency_cycles - bench_frame_slots"
max = 16

# Twelve RM_IHPSG13_2P_256x32_c2_bm_bist macros
[[goal]]
figure = "macro_area_um2"
min = 1155000

# Outline frozen at RTL freeze from the scan netlist at 52% utilization, twice as wide as tall
# (die 2718.24 x 1368.36 um)
[[goal]]
figure = "die_area_um2"
min = 3719400
max = 3719600
