# Clocks, modes, crossings and allowances of tsf_slice, which every configuration of the layout shares

# aclk is clk divided by two at the chip, edge-aligned within 100 ps
related_clocks = [["clk", "aclk"]]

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
model = ["tb/tsf_macro_pkg.sv", "tb/sram_2p_256x32_model.sv"]

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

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
modes = ["func", "bist", "tap"]
reason = "asserted at once and released through the two clk flops of tsf_reset_sync, whose output clears the bus state of the AXI slave and is timed against aclk"

[[crossing]]
scheme = "other"
from = ["aresetn"]
modes = ["shift", "capture"]
reason = "scan test bypasses the bus reset synchronizer, so the tester drives the clear of the AXI slave's bus state from the pin between clock pulses"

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
