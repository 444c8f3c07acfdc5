include = ["signoff/tsf_slice.limits.toml", "signoff/tsf_slice_eco1.frozen.toml"]
name = "tsf_slice_eco1"
# Release 1.1: the diagnosis ECO on the routed 1.0 layout, from the patched copy of the RTL and bench
design = "build/eco1/design.json"

# aclk is clk divided by two at the chip, edge-aligned within 100 ps
related_clocks = [["clk", "aclk"]]

# The power workload, full traffic by default; the BIST run is measured with
# -D power_run=test=bist,seed=9 -D power_from=bist_from_ns -D power_to=bist_to_ns
[vars]
power_run = "test=workload,seed=1"
power_from = "traffic_from_ns"
power_to = "traffic_to_ns"

[files]
synth = "build/eco1/synth/tsf_slice.v"
def = "build/eco1/flow/6_final.def"
gds = "build/eco1/flow/6_final.gds"

[timing]
max_fanout = 8

# The scan pins keep 40% of the clock period outside shift, and the functional ports their budgets in shift
[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "bist", "tap"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "ing_*"
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "egr_*"
modes = ["shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 7.1]
output_ns = [0.0, 7.1]

# The bench's model of the SRAM can hold a stuck bit for the BIST fault run
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["build/eco1/src/tb/tsf_macro_pkg.sv", "build/eco1/src/tb/sram_2p_256x32_model.sv"]

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/eco1/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco1/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/eco1/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/eco1/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/eco1/tap.sdc"]

# Clock-domain crossings and asynchronous inputs
# The diagnosis record reaches the TAP's shift register only at Capture-DR of BIST_DIAG, which the synchronized
# done and acknowledge flags select
[[crossing]]
scheme = "qualified"
from = ["mbist.diag.*"]
to = ["tap.data_shift*"]
reason = "the TAP loads BIST_DIAG at Capture-DR only while its synchronized done flag shows the result stable and no request waits"

[[crossing]]
scheme = "synchroniser"
from = ["tap.bist_request", "mbist.bist_ack", "mbist.bist_busy", "mbist.bist_done"]
reason = "one-bit BIST handshake and status flags between clk and tck, each through a tsf_sync of two flops"

[[crossing]]
scheme = "reset"
from = ["registers.core_reset_sync.stage[1]"]
to = ["tap.ready_sync.*"]
reason = "the synchronized core reset, which BIST_STATUS shows, enters tck through a tsf_sync of its own"

[[crossing]]
scheme = "qualified"
from = ["mbist.bist_pass", "mbist.bist_fail"]
to = ["tap.status_pass", "tap.status_fail"]
reason = "the TAP copies the BIST result only while its synchronized done flag shows the result stable"

[[crossing]]
scheme = "static"
from = ["tap.scan_ctrl_gates_open", "tap.scan_ctrl_mem_idle"]
reason = "SCAN_CTRL settings are set through the TAP before scan capture and held through it, and act only while test_mode is high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist", "tap"]
reason = "asserted at once and released through the two clk flops of tsf_reset_sync; the AXI slave sees it through a tsf_sync of two aclk flops"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "scan test bypasses the reset synchronizer, so the tester drives every register's clear from the pin between clock pulses"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["axi_slave.bus_reset_sync.*"]
reason = "the bus reset reaches the hand-off registers of the slave only through a tsf_sync of two aclk flops"

[[crossing]]
scheme = "other"
from = ["aresetn"]
to = ["axi_slave.address_offered", "axi_slave.data_offered", "axi_slave.read_offered", "axi_slave.axi_bvalid",
      "axi_slave.axi_rvalid", "axi_slave.bus_live"]
reason = "the handshake registers and bus_live clear at once, as the interface asks; AXI4-Lite releases ARESETn on a rising edge of ACLK"

# Scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and their ports are stitched by placement after global placement"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is a 32-bit word, so address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]",
         "axi_wdata[2*]", "axi_wdata[3*]", "axi_wstrb[3]"]
reason = "no register has a writable field in these bits, and byte lane 3 has none at all"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clocks or clock branches"

# The ECO keeps the 1.0 layout: ports, pins and their order, outline, every placed cell and the clock tree.
# Only what the ECO adds or removes may differ; the exceptions stand in the included file.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the diagnosis registers of the ECO and the leaf buffers that clock them are new; gates that drive nothing after the ECO are removed"

# Goals of the ECO: no start cell moved; cells added within the cone comparison and the repair buffers of
# the plan (1,900 and 500); cell area within the 56% of the core that the floorplan check allows
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 2400

[[goal]]
figure = "cell_area_um2"
max = 878745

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
