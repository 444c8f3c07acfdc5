include = ["signoff/tsf_slice.limits.toml", "signoff/tsf_slice.design.toml"]
design = "design.json"

# The power workload, full traffic by default; the BIST run is measured with
# -D power_run=test=bist,seed=9 -D power_from=bist_from_ns -D power_to=bist_to_ns
[vars]
power_run = "test=workload,seed=1"
power_from = "traffic_from_ns"
power_to = "traffic_to_ns"

[files]
synth = "build/synth/tsf_slice.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# New base layers keep the pins, pin order and outline of release 2.0, from the view of its final DEF
[frozen]
start = "signoff/release_2.0_pins.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 3.0 is a new set of base layers in the frame of 2.0: the chip keeps its routing to the slice"

# Power of full traffic at least 5% below release 2.1's 113.7 mW
[[goal]]
figure = "power_mw"
max = 108

# No setup margin given away against release 2.1 (+0.665 ns) in the modes at speed
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.60

[[goal]]
figure = "setup_slack_capture_slow_1p08V_125C_ns"
min = 0.60

[[goal]]
figure = "setup_slack_bist_slow_1p08V_125C_ns"
min = 0.60

[[goal]]
figure = "setup_slack_tap_slow_1p08V_125C_ns"
min = 0.60

# A shallower clk tree than release 2.1's 1.835 ns
[[goal]]
figure = "clock_arrival_clk_func_slow_1p08V_125C_ns"
max = 1.4

# The function's timing at the ports stays that of release 2.1
[[goal]]
figure = "bench_latency_cycles"
min = 76
max = 76

[[goal]]
figure = "bench_force_idle_edge"
min = 4
max = 4

# Outline frozen at RTL freeze: die 2718.24 x 1368.36 um, core 2699.04 x 1345.68 um
[[goal]]
figure = "die_area_um2"
min = 3719530
max = 3719532

[[goal]]
figure = "die_width_um"
min = 2718.23
max = 2718.25

# Power over the window of full traffic, the peak of the three workloads, fed at six taps a rail,
# three north and three south
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
sources.VDD = [["TopMetal1", 246.6, 1356.36], ["TopMetal1", 1046.6, 1356.36], ["TopMetal1", 2046.6, 1356.36],
               ["TopMetal1", 246.6, 12.0], ["TopMetal1", 1046.6, 12.0], ["TopMetal1", 2046.6, 12.0]]
sources.VSS = [["TopMetal1", 296.6, 1356.36], ["TopMetal1", 1096.6, 1356.36], ["TopMetal1", 1996.6, 1356.36],
               ["TopMetal1", 296.6, 12.0], ["TopMetal1", 1096.6, 12.0], ["TopMetal1", 1996.6, 12.0]]
