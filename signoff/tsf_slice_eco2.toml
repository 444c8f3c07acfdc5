include = ["signoff/tsf_slice.limits.toml", "signoff/tsf_slice.design.toml"]
name = "tsf_slice_eco2"
# Release 2.1: FORCE_IDLE and revision 4 as a change of metal alone on the 2.0 layout, judged against
# the patched copy of the RTL, model and bench
design = "build/eco2/design.json"

# The power workload, full traffic by default; the BIST run is measured with
# -D power_run=test=bist,seed=9 -D power_from=bist_from_ns -D power_to=bist_to_ns.
# The connections alone are judged on the metal stage's DEF with -D eco2_def=...
[vars]
power_run = "test=workload,seed=1"
power_from = "traffic_from_ns"
power_to = "traffic_to_ns"
eco2_def = "build/eco2/flow/6_final.def"

[files]
synth = "build/eco2/synth/tsf_slice.v"
def = "$eco2_def"
gds = "build/eco2/flow/6_final.gds"

# A change of metal alone keeps every cell of the base layers in its place, fill too, and the pins and outline
[frozen]
start = "build/flow/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "FORCE_IDLE is built from spare cells of the 2.0 layout and the revision straps move to 4, by connections in metal alone"

# No cell is added, moved or resized; a removed one fails base_layers
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# A FORCE_IDLE write changes the ports with the byte launched at the fourth clk edge after the aclk
# edge that accepts it, as measured at the ports by the bench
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
