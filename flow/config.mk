# Flow settings of tsf_slice

export DESIGN = tsf_slice
export THREADS = 8

# Synthesis
# Scan flops and lockup latches come from the scan steps, delay cells from hold repair,
# and clock gates only from the wrapper.
export SYNTH_DONT_USE = sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
export SYNTH_RESETS = rst_n aresetn trst_n

# Layout cells that repair must not use
export FLOW_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*

# Floorplan
# The outline holds cells and macros at CORE_UTILIZATION percent, every flop counted as its scan twin.
export CORE_UTILIZATION = 52
export CORE_ASPECT = 2.0
# Frozen at RTL freeze from the scan netlist at CORE_UTILIZATION and CORE_ASPECT: die 2718.24 x 1368.36 um
export CORE_WIDTH = 2699.04
export CORE_HEIGHT = 1345.68
# Margins keep the core on whole sites and rows from the die's corner
export CORE_MARGIN_X = 9.6
export CORE_MARGIN_Y = 11.34
export NORTH_BAND = 40
export SOUTH_BAND = 60
# The spare width goes into the bank gaps, which carry every route across a macro row below Metal5,
# and leaves the east column 141 um for the egress registers.
export WEST_COLUMN = 230
export BANK_GAP = 110
export MACRO_HALO = 4
export MIN_BANK_GAP = 40
# The check holds the scan netlist to its own figure, and the placed design to the 4 points of clock
# trees and repair above it that 1.0 allowed, plus the spare clusters' 0.37. The 3.0 netlist fills
# 1.2 points more than 2.0's in the same outline, for the muxes in front of the shadow map flops.
export CHECK_UTILIZATION = 53.75
export CHECK_UTILIZATION_TOLERANCE = 0.25
export CHECK_UTILIZATION_GROWTH = 4.4

# Pins
# The pin order gives each pin's edge, offset and layer; the check allows half a track's drift.
export PIN_ORDER = flow/pin_order.txt
export PIN_OFFSET_TOLERANCE = 0.2
export AXI_PIN_SPAN = 0.3

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export TRACK_PITCH_X = 0.48
export TRACK_PITCH_Y = 0.42

# Scan
# TAP flops that stay plain: state machine, instruction register, falling-edge TDO flop and
# the data register bits that hold test settings.
export SCAN_TAP_INSTANCE = tap
export SCAN_KEEP_PLAIN = state* instruction* tdo* scan_ctrl_*
export SCAN_CHAINS = 16
export SCAN_BAND = 15.12
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1
export SCAN_SYNC_FIRST = *.stage\[0\]*

# Spare cells for a change of metal alone, in clusters beside the registers of each unit
# The channel clusters carry twice the delay cells, for hold fixes at the macro pins.
export SPARE_CELLS = nand:sg13g2_nand2_1:2 nor:sg13g2_nor2_1:2 inv:sg13g2_inv_1:2 and_or:sg13g2_a21oi_1:1 \
    or_and:sg13g2_o21ai_1:1 mux:sg13g2_mux2_1:1 xor:sg13g2_xor2_1:1 buf:sg13g2_buf_1:1 buf_strong:sg13g2_buf_4:1 \
    delay:sg13g2_dlygate4sd3_1:2 flop:sg13g2_sdfrbpq_1:1 diode:sg13g2_antennanp:1
export SPARE_CHANNEL_DELAYS = map slot_memory select
export SPARE_TIE_FANOUT = 8

# Power grid
export PDN_M5_WIDTH = 2.4
export PDN_M5_CORE_WIDTH = 1.6
export PDN_M5_PITCH = 22.68
export PDN_TM1_WIDTH = 8
export PDN_TM1_STEP = 12
export PDN_TM1_PITCH = 100
export PDN_TM1_GROUP = 3
# Narrow rail via stacks leave Metal2 to Metal4 tracks free under the TopMetal1 straps
export PDN_RAIL_VIA_COLUMNS = 4
export TAP_SIZE = 24
# Taps sit where the logic is: the ingress column and the channels' west ends draw the most
export TAP_SHARES = 0.1 0.4 0.75

# Placement
# Registers seeded in each part of the floorplan before global placement; ? stands for a bracket
export SEED_NORTH_BAND = axi_slave.* registers.*
export SEED_CHANNEL_A = egress?[01]?.map.*
export SEED_CHANNEL_B = egress?[23]?.map.*
export SEED_SOUTH_BAND = tap.* mbist.*
export SEED_WEST_COLUMN = ingress_align.* frame_timer.* slot_memory.w1_*
export SEED_EAST_COLUMN = egress*.select.egress_*
# Seeded over the whole channel, the egress 3 map spread in three clusters and spilled 129 flops
# through the bank gaps of row 3 into the south band, whose wires overflowed the eastern gap's mouth.
export SEED_CHANNEL_B_EAST = egress?3?.map.*
export SEED_FANOUT_LIMIT = 40
export FENCE_WEST_COLUMN = slot_memory.w1_*
export SPARE_PLAN = axi_slave:3:axi_slave.* registers:4:registers.* tap:3:tap.* mbist:4:mbist.* \
    ingress_align:5:ingress_align.* frame_timer:2:frame_timer.* slot_memory:6:slot_memory.* \
    select:6:egress*.select.* map:17:egress*.map.*
export SEED_PASSES = 20
# The constraints must pass every check of check_setup, as sign-off asks; a list of its options narrows it.
export CHECK_SETUP_ARGS =
export PLACE_DENSITY = 0.60

# Global routing, from the placement stage's congestion map on
# Metal2 loses capacity where rows are, for the cells' pin access, and keeps every track over the
# macros and in the bank gaps with 30 um of their mouths. With the cut there too, the western gap
# overflowed by 2,556 tracks. Regions of capacity follow the router's gcells of 7.2 um.
export ROUTE_ADJUST_METAL2 = 0.6
export ROUTE_ADJUST_METAL3 = 0.35
export ROUTE_ADJUST_UPPER = 0.05
export ROUTE_ADJUST_GAP = 0
export ROUTE_GAP_MOUTH = 30
export ROUTE_GCELL = 7.2

# Clock trees
# The tree builder finds its own buffer spacing, since a root distance of 160 um tripled the clk insertion delay.
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.15
export CTS_ACLK_DELAY_CELL = sg13g2_buf_2
export CTS_ACLK_DELAY_LIMIT = 30
# The clk tree is laid out from the floorplan down to its branch buffers, and the tree builder adds the
# leaf levels. Spine drivers reach over a millimetre of Metal4 and Metal5 at the slow corner.
export CTS_ROOT_CELL = sg13g2_buf_16
export CTS_TRUNK_CELL = sg13g2_buf_16
export CTS_BRANCH_CELL = sg13g2_buf_16
export CTS_TRUNK_LAYERS = Metal4-Metal5
export CTS_MIN_CHANNEL = 50
# Each root buffer at the pin takes at most four spines, and each spine at most five branches, gates or
# macro feeds. A branch takes at most 128 registers, three leaf levels of the tree builder.
export CTS_ROOT_LOADS = 4
export CTS_SPINE_LOADS = 5
export CTS_BRANCH_LOADS = 128
export CTS_BRANCH_LEAF_CELL = sg13g2_buf_4
# A gate is copied for each further channel or band that holds four or more of its registers, and for
# each further group of its registers that lies more than 200 um along a channel from the others.
export CTS_COPY_MIN_LOADS = 4
export CTS_COPY_GAP = 200
# Branches that end more than 0.12 ns before the latest are delayed to that, 0.04 ns at a time.
export CTS_BALANCE_SPREAD = 0.12
export CTS_BALANCE_TOLERANCE = 0.04
export CTS_BALANCE_CELL = sg13g2_buf_2
# Insertion delay and skew are reported at every corner of the views, for the chip's trees
export CLOCK_REPORT_CORNERS = slow typ fast

# Timing repair after the trees, at both corners
# The SRAM clock pins take the constraints' 0.05 ns hold uncertainty plus 0.1 ns of margin.
export REPAIR_CORNERS = slow fast
export REPAIR_MAX_SLEW = 1.0
export CTS_SETUP_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.05
export SRAM_HOLD_UNCERTAINTY = 0.15
export HOLD_AREA_LIMIT = 8

# Routing
# A few gcell edges stay a track over their cut capacity, with free tracks beneath, at the western
# gap's mouth in channel B or beside map 1 in channel A, so the stage stops only above that.
export ROUTE_OVERFLOW_LIMIT = 16
export ROUTE_SETUP_LIMIT = -0.1
export ROUTE_SETUP_MARGIN = 0.3
export ROUTED_SETUP_MARGIN = 0.4
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 30
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export DETAIL_ROUTE_BOTTOM_LAYER = Metal1
export DETAIL_ROUTE_TIME_LIMIT = 2700

# Power sizing after routing
# Cells on paths with more setup slack than the margin take smaller sizes; the margin keeps the slow
# corner's +0.60 ns with room for the extraction's difference from the sign-off's.
export SIZING_RECOVER_PERCENT = 100
export SIZING_SETUP_MARGIN = 0.75
# Paths that the new routes of the sized nets leave below this slack at the slow corner are repaired
export SIZING_MEND_MARGIN = 0.70

# Power and IR drop of the workloads, at the typical corner
# The grid must hold every rail within IR_LIMIT_PCT at POWER_SCALE times each workload.
export POWER_SCALE = 1.25
export IR_LIMIT_PCT = 2
export POWER_MIN_ANNOTATED = 95
export POWER_SHIFT_CYCLES = 500
export POWER_SIGNOFF_WORKLOAD = traffic

# Final views
# The kit's reference extraction rules are nominal, and its other rule sets lie 12% above and below them.
export EXTRACTION_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export EXTRACTION_SCALE_SLOW = 1.12
export EXTRACTION_SCALE_FAST = 0.88
export VIEW_CORNERS = slow fast typ
