# Build of tsf_slice

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:

include flow/config.mk

# Kit views, from the machine's install unless the environment names them
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PDK_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
# The platform's technology LEF, which the sign-off reads the layout with
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export STDCELL_LEF = $(PDK_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export SRAM_LEF = $(PDK_LIBS)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
export STDCELL_SLOW_LIB = $(PDK_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_SLOW_LIB = $(PDK_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export STDCELL_FAST_LIB = $(PDK_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_FAST_LIB = $(PDK_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
export STDCELL_TYP_LIB = $(PDK_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export SRAM_TYP_LIB = $(PDK_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
PYTHON_EXE ?= python3
STDCELL_GDS = $(PDK_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS = $(PDK_LIBS)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds

# Sources and build folders
export FLOW_DIR = flow
export RTL_FILES = rtl/files.f
export FLOW_SDC ?= constraints/flow.sdc
# Folder of the constraints of each sign-off mode
MODE_SDC_DIR ?= constraints
export SYNTH_SDC ?= $(FLOW_SDC)
export SIGNOFF_SDC_DIR = /opt/signoff
BUILD = build
export SYNTH_DIR = $(BUILD)/synth
export LAYOUT_DIR = $(BUILD)/flow
NETLIST = $(SYNTH_DIR)/$(DESIGN).v
RTL_SOURCES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(RTL_FILES) 2>/dev/null | \
    while read -r word rest; do [ -n "$$word" ] && { [ -e "$$word" ] && echo "$$word" || echo "rtl/$$word"; }; done)
SDC_SOURCES = $(sort $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc))
TIMING_MODES = func capture bist
SIGNOFF_MODES = func shift capture bist tap

# Settings that each stage reads
COMMON_VARS = DESIGN TECH_LEF THREADS FLOW_SDC FLOW_DONT_USE PLATFORM_DIR
SYNTH_VARS = DESIGN TECH_LEF SYNTH_DONT_USE SYNTH_RESETS SYNTH_SDC
FLOORPLAN_VARS = CORE_UTILIZATION CORE_ASPECT CORE_WIDTH CORE_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y NORTH_BAND SOUTH_BAND WEST_COLUMN BANK_GAP \
    MIN_BANK_GAP MACRO_HALO PIN_ORDER PIN_OFFSET_TOLERANCE AXI_PIN_SPAN MIN_ROUTING_LAYER \
    MAX_ROUTING_LAYER TRACK_PITCH_X TRACK_PITCH_Y
CHECK_VARS = CHECK_UTILIZATION CHECK_UTILIZATION_TOLERANCE CHECK_UTILIZATION_GROWTH
SCAN_VARS = SCAN_TAP_INSTANCE SCAN_KEEP_PLAIN
PDN_VARS = PDN_M5_WIDTH PDN_M5_CORE_WIDTH PDN_RAIL_VIA_COLUMNS PDN_M5_PITCH PDN_TM1_WIDTH PDN_TM1_STEP PDN_TM1_PITCH PDN_TM1_GROUP TAP_SIZE TAP_SHARES MACRO_HALO
GLOBAL_PLACE_VARS = CHECK_SETUP_ARGS SEED_NORTH_BAND SEED_CHANNEL_A SEED_CHANNEL_B SEED_SOUTH_BAND \
    SEED_WEST_COLUMN SEED_EAST_COLUMN SEED_CHANNEL_B_EAST SEED_FANOUT_LIMIT SEED_PASSES FENCE_WEST_COLUMN MACRO_HALO PLACE_DENSITY SCAN_CHAINS SCAN_BAND SCAN_LOCKUP_CELL SCAN_SYNC_FIRST \
    SPARE_PLAN SPARE_CELLS SPARE_CHANNEL_DELAYS SPARE_TIE_FANOUT
PLACE_VARS = PLACE_DENSITY MACRO_HALO ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 ROUTE_ADJUST_UPPER ROUTE_ADJUST_GAP ROUTE_GAP_MOUTH ROUTE_GCELL
CTS_VARS = CTS_CLUSTER_SIZE CTS_MAX_SKEW CTS_ACLK_DELAY_CELL CTS_ACLK_DELAY_LIMIT CTS_ROOT_CELL CTS_TRUNK_CELL CTS_BRANCH_CELL \
    CTS_TRUNK_LAYERS CTS_MIN_CHANNEL CTS_ROOT_LOADS CTS_SPINE_LOADS CTS_BRANCH_LOADS CTS_BRANCH_LEAF_CELL CTS_COPY_MIN_LOADS CTS_COPY_GAP \
    CTS_BALANCE_SPREAD CTS_BALANCE_TOLERANCE CTS_BALANCE_CELL REPAIR_CORNERS REPAIR_MAX_SLEW CTS_SETUP_MARGIN HOLD_SLACK_MARGIN \
    SRAM_HOLD_UNCERTAINTY HOLD_AREA_LIMIT STDCELL_FAST_LIB SRAM_FAST_LIB
ROUTE_VARS = MACRO_HALO ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 ROUTE_ADJUST_UPPER ROUTE_ADJUST_GAP ROUTE_GAP_MOUTH ROUTE_GCELL \
    ROUTE_OVERFLOW_LIMIT ROUTE_SETUP_LIMIT ROUTE_SETUP_MARGIN ROUTED_SETUP_MARGIN EXTRACTION_RULES REPAIR_CORNERS REPAIR_MAX_SLEW HOLD_SLACK_MARGIN SRAM_HOLD_UNCERTAINTY ANTENNA_DIODE ANTENNA_RATIO_MARGIN \
    FILL_CELLS DETAIL_ROUTE_BOTTOM_LAYER MAX_ROUTING_LAYER DETAIL_ROUTE_TIME_LIMIT STDCELL_FAST_LIB SRAM_FAST_LIB
SIZING_VARS = SIZING_RECOVER_PERCENT SIZING_SETUP_MARGIN SIZING_MEND_MARGIN ROUTED_SETUP_MARGIN DETAIL_ROUTE_TIME_LIMIT EXTRACTION_RULES EXTRACTION_SCALE_SLOW EXTRACTION_SCALE_FAST REPAIR_CORNERS HOLD_SLACK_MARGIN SRAM_HOLD_UNCERTAINTY \
    FILL_CELLS DETAIL_ROUTE_BOTTOM_LAYER MAX_ROUTING_LAYER DETAIL_ROUTE_TIME_LIMIT STDCELL_FAST_LIB SRAM_FAST_LIB
FINAL_VARS = FILL_CELLS HOLD_AREA_LIMIT EXTRACTION_RULES EXTRACTION_SCALE_SLOW EXTRACTION_SCALE_FAST

# Write the hash of a stage's inputs, and touch it only when they changed
# $(1) files, $(2) names of settings
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(foreach name,$(2),echo '$(name)=$($(name))';) } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: all synth floorplan place cts route sizing final gds views signoff signoff-main release-main \
    signoff-timing signoff-bist-power ci function early picture handoff clean FORCE
all: place

synth: $(NETLIST)
floorplan: $(LAYOUT_DIR)/3_pdn.odb $(LAYOUT_DIR)/3_pdn.check
place: $(LAYOUT_DIR)/5_place.odb $(LAYOUT_DIR)/5_place.check $(LAYOUT_DIR)/5_place.png \
    $(foreach mode,$(TIMING_MODES),$(LAYOUT_DIR)/reports/$(mode).timing)
cts: $(LAYOUT_DIR)/6_cts.odb $(LAYOUT_DIR)/reports/6_cts/clocks.rpt \
    $(foreach mode,$(SIGNOFF_MODES),$(LAYOUT_DIR)/reports/6_cts/$(mode).timing)
route: $(LAYOUT_DIR)/7_route.odb
sizing: $(LAYOUT_DIR)/7_sizing.odb
final: $(LAYOUT_DIR)/8_final.odb $(LAYOUT_DIR)/6_final.png $(LAYOUT_DIR)/reports/8_final/clocks.rpt \
    $(foreach mode,$(SIGNOFF_MODES),$(LAYOUT_DIR)/reports/8_final/$(mode).timing)
gds: $(LAYOUT_DIR)/6_final.gds
views: $(LAYOUT_DIR)/6_final.lef $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/6_final_$(corner).lib)

# Small picture of the final layout for the README, and pictures of the clk tree's planned levels and
# of the whole built tree for the run record
picture: runs/layout.png runs/clock-tree-planned.png runs/clock-tree-built.png

# Judge the design and its BIST workload power, run the project's own checks three at a time, hold the
# release bounds, make and judge the trial metal change to the next revision, then the release bars.
# The checks do not run beside the sign-off run: a scan capture simulation takes up to 12 GB.
CHECKS_JOBS = 3
signoff: final gds views picture
	$(MAKE) signoff-main
	$(MAKE) -j$(CHECKS_JOBS) signoff-bist-power checks
	$(MAKE) release-bounds release-bounds-cases
	$(MAKE) restrap-synth restrap
	$(MAKE) signoff-restrap restrap-cases
	$(MAKE) release-main

# Judge the whole design, and its release bars, each in a folder of its own
signoff-main:
	signoff run signoff/$(DESIGN).toml --out $(BUILD)/signoff/$(DESIGN)
release-main:
	signoff run signoff/$(DESIGN).toml --release --out $(BUILD)/signoff/$(DESIGN).release

# Judge timing, design rules and clocks of the final layout alone
signoff-timing: final gds
	signoff run signoff/$(DESIGN).toml --only slack,electrical,clocks -j 8 --out $(BUILD)/signoff_timing
# Judge power and IR drop of the BIST run on all twelve macros, in its own window
signoff-bist-power: final
	signoff run signoff/$(DESIGN).toml --only power,ir -j 8 --out $(BUILD)/signoff_bist_power \
	  -D power_run=test=bist,seed=9 -D power_from=bist_from_ns -D power_to=bist_to_ns

# Run each step of the test command on its own, and report how many passed
CI_STEPS = function model-compare port-compare release-compare-cases $(LAYOUT_DIR)/4_global_place.def \
    $(LAYOUT_DIR)/4_global_place.check early
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step failed"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Judge the specification's function checks: lock, design JSON, every bench run, coverage and the mutants
FUNCTION_CHECKS = lock,design,bench,coverage,mutants
function:
	signoff run signoff/$(DESIGN).toml --only $(FUNCTION_CHECKS) -j 8 --out $(BUILD)/signoff/$(DESIGN).function

# Judge the placed design's constraints and taps before routing
early: $(LAYOUT_DIR)/4_global_place.def
	signoff run signoff/$(DESIGN).toml --early $< --out $(BUILD)/signoff/$(DESIGN).early

# Draw the clk tree from the final DEF: the planned root, spines and branches alone, or every level
runs/clock-tree-%.png: $(LAYOUT_DIR)/6_final.def flow/clock_image.py
	@echo "== picture of the $* clk tree"
	DEF_IN=$< IMAGE_OUT=$@ IMAGE_WIDTH=800 IMAGE_PLANNED=$(if $(filter planned,$*),1,0) $(PYTHON_EXE) flow/clock_image.py

# Draw the final layout for the README
runs/layout.png: $(LAYOUT_DIR)/6_final.def flow/image.tcl
	@echo "== picture for the README"
	QT_QPA_PLATFORM=offscreen DEF_IN=$< IMAGE_OUT=$@ IMAGE_WIDTH=800 $(IMAGE_TOOL) flow/image.tcl 2>&1 \
	  | tee $(LAYOUT_DIR)/readme_image.log

# Inputs of synthesis and of the stages up to routing

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call hash_inputs,tools/synth.tcl $(RTL_FILES) $(RTL_SOURCES) $(SDC_SOURCES),$(SYNTH_VARS))

$(LAYOUT_DIR)/1_floorplan.sha: $(NETLIST) FORCE
	$(call hash_inputs,$(NETLIST) flow/load.tcl flow/floorplan.tcl flow/pin_order.tcl $(PIN_ORDER) $(SDC_SOURCES),$(COMMON_VARS) $(FLOORPLAN_VARS))

$(LAYOUT_DIR)/2_scan_swap.sha: $(LAYOUT_DIR)/1_floorplan.odb FORCE
	$(call hash_inputs,$(LAYOUT_DIR)/1_floorplan.odb flow/load.tcl flow/scan_swap.tcl $(SDC_SOURCES),$(COMMON_VARS) $(SCAN_VARS))

$(LAYOUT_DIR)/3_pdn.sha: $(LAYOUT_DIR)/2_scan_swap.odb FORCE
	$(call hash_inputs,$(LAYOUT_DIR)/2_scan_swap.odb flow/load.tcl flow/pdn.tcl $(SDC_SOURCES),$(COMMON_VARS) $(PDN_VARS))

$(LAYOUT_DIR)/4_global_place.sha: $(LAYOUT_DIR)/3_pdn.odb FORCE
	$(call hash_inputs,$(LAYOUT_DIR)/3_pdn.odb flow/load.tcl flow/global_place.tcl flow/spare_cells.tcl $(wildcard flow/scan_stitch.tcl) $(SDC_SOURCES),$(COMMON_VARS) $(GLOBAL_PLACE_VARS))

$(LAYOUT_DIR)/5_place.sha: $(LAYOUT_DIR)/4_global_place.odb FORCE
	$(call hash_inputs,$(LAYOUT_DIR)/4_global_place.odb flow/load.tcl flow/place.tcl flow/route_capacity.tcl $(SDC_SOURCES),$(COMMON_VARS) $(PLACE_VARS))

$(LAYOUT_DIR)/6_cts.sha: $(LAYOUT_DIR)/5_place.odb FORCE
	$(call hash_inputs,$(LAYOUT_DIR)/5_place.odb flow/load.tcl flow/cts.tcl flow/clock_plan.tcl flow/clock_balance.tcl tools/trunk_layers.tcl flow/repair_hold.tcl flow/repair_limits.tcl flow/hold_cells.tcl $(SDC_SOURCES),$(COMMON_VARS) $(CTS_VARS))

$(LAYOUT_DIR)/7_route.sha: $(LAYOUT_DIR)/6_cts.odb FORCE
	$(call hash_inputs,$(LAYOUT_DIR)/6_cts.odb flow/load.tcl flow/route.tcl flow/route_capacity.tcl flow/repair_hold.tcl flow/repair_limits.tcl tools/routed_repair.tcl $(SDC_SOURCES),$(COMMON_VARS) $(ROUTE_VARS))

$(LAYOUT_DIR)/7_sizing.sha: $(LAYOUT_DIR)/7_route.odb FORCE
	$(call hash_inputs,$(LAYOUT_DIR)/7_route.odb flow/load.tcl flow/power_sizing.tcl tools/sizing_mend.tcl flow/lef_resistance.tcl flow/repair_hold.tcl $(SDC_SOURCES),$(COMMON_VARS) $(SIZING_VARS))

$(LAYOUT_DIR)/8_final.sha: $(LAYOUT_DIR)/7_sizing.odb FORCE
	$(call hash_inputs,$(LAYOUT_DIR)/7_sizing.odb flow/load.tcl flow/final.tcl flow/lef_resistance.tcl flow/hold_cells.tcl $(SDC_SOURCES),$(COMMON_VARS) $(FINAL_VARS))

$(LAYOUT_DIR)/%.check.sha: $(LAYOUT_DIR)/%.odb FORCE
	$(call hash_inputs,$(LAYOUT_DIR)/$*.odb flow/load.tcl flow/check_floorplan.tcl flow/pin_order.tcl $(PIN_ORDER) flow/scan_chains.tcl,$(COMMON_VARS) $(FLOORPLAN_VARS) $(CHECK_VARS) $(SCAN_VARS) $(GLOBAL_PLACE_VARS))

# The floorplan check of a stitched stage writes its chain description
$(LAYOUT_DIR)/%.chains: $(LAYOUT_DIR)/%.check ;

include tools/flow.mk
include tools/equiv.mk
include tests/checks.mk
include tests/reset_phase/reset_phase.mk
include tests/pins/pins.mk
include tests/release/release.mk
include tests/bounds/bounds.mk
include handoff/handoff.mk
include handoff/spares.mk
include eco/metal_change.mk

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR)
