# ECO 1: BIST failure diagnosis on the routed 1.0 layout

ECO_NAME = eco1
ECO_DIR = $(BUILD)/$(ECO_NAME)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/diagnosis.patch
ECO_SYNTH = $(ECO_DIR)/synth
ECO_LAYOUT = $(ECO_DIR)/flow
ECO_NETLIST = $(ECO_SYNTH)/$(DESIGN).v
# Registers that only the patched RTL has; synthesis of an unpatched copy must not pass
ECO_REGISTERS = mbist.diag.recorded mbist.diag.fail_count[0] slot_memory.macro[11].compare.diag_fail
# Registers that take their new cone although their function is the same
# The comparator's fail bit now reads the one difference word of the bit encoder, so the old
# byte compares drive nothing and leave the layout.
ECO_CHANGED = slot_memory.macro*.compare.fail*
# Constraints of the ECO's modes: the frozen ones with the diagnosis crossing
ECO_SDC_DIR = constraints/eco1
# Settings of the ECO stage
ECO_LEAF_REACH = 100
ECO_VARS = ECO_LEAF_REACH SCAN_CHAINS SCAN_SYNC_FIRST ROUTE_SETUP_MARGIN HOLD_SLACK_MARGIN SRAM_HOLD_UNCERTAINTY \
    ANTENNA_DIODE ANTENNA_RATIO_MARGIN FILL_CELLS DETAIL_ROUTE_BOTTOM_LAYER MAX_ROUTING_LAYER DETAIL_ROUTE_TIME_LIMIT \
    REPAIR_MAX_SLEW MACRO_HALO ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 ROUTE_ADJUST_UPPER ROUTE_ADJUST_GAP ROUTE_GAP_MOUTH ROUTE_GCELL
ECO_FROZEN_FILES = $(shell git ls-files rtl model tb design.json 2>/dev/null)
FROZEN_LAYOUT = $(BUILD)/flow

# The frozen stages run again on the ECO's folders in a make of their own, which must not see these rules
ifndef ECO_STAGES

.PHONY: eco-source eco-synth eco-layout eco-final eco eco-function eco-bist-power eco-frozen-list eco-cases eco-checks eco-handoff
eco-source: $(ECO_DIR)/design.json
eco-synth: $(ECO_NETLIST)
eco-layout: $(ECO_LAYOUT)/7_route.odb
eco: eco-final

$(ECO_DIR)/source.sha: FORCE
	$(call hash_inputs,$(ECO_PATCH) $(ECO_FROZEN_FILES) eco/eco.mk,ECO_NAME)

# Copy the frozen RTL, model and bench, and apply the patch, which must fit exactly
$(ECO_DIR)/design.json: $(ECO_DIR)/source.sha $(ECO_PATCH)
	@echo "== ECO source: $(ECO_PATCH) on a copy of the frozen files"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_FROZEN_FILES) $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --dry-run -F0 --no-backup-if-mismatch < $(abspath $(ECO_PATCH)) > $(abspath $(ECO_DIR))/patch.log
	@if grep -E -i 'offset|fuzz|fail|reject|malformed' $(ECO_DIR)/patch.log; then \
	  echo "eco: $(ECO_PATCH) does not apply exactly to the frozen files"; exit 1; fi
	cd $(ECO_SRC) && patch -p1 -F0 --no-backup-if-mismatch < $(abspath $(ECO_PATCH)) | tee -a $(abspath $(ECO_DIR))/patch.log
	sed -e 's@//.*@@' $(ECO_SRC)/rtl/files.f | awk 'NF { print "$(ECO_SRC)/" $$1 }' > $(ECO_DIR)/files.f
	$(PYTHON_EXE) eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) > $@.new
	mv $@.new $@

# Synthesize the copy from its own file list, with the frozen script and constraints
$(ECO_SYNTH)/inputs.sha: $(ECO_DIR)/design.json FORCE
	$(call hash_inputs,tools/synth.tcl $(ECO_DIR)/files.f $(shell cat $(ECO_DIR)/files.f 2>/dev/null) $(SDC_SOURCES),$(SYNTH_VARS))

$(ECO_NETLIST): $(ECO_SYNTH)/inputs.sha tools/synth.tcl
	@echo "== ECO synthesis"
	@mkdir -p $(ECO_SYNTH)
	RTL_FILES=$(ECO_DIR)/files.f SYNTH_DIR=$(ECO_SYNTH) $(SYNTH_TOOL) tools/synth.tcl 2>&1 | tee $(ECO_SYNTH)/synth.log > /dev/null
	@for register in $(ECO_REGISTERS); do \
	  grep -F -q "$$register" $(ECO_SYNTH)/$(DESIGN).v || \
	    { echo "eco: the ECO netlist has no register $$register, so it was not synthesized from the patched copy"; rm -f $@; exit 1; }; \
	done
	@echo "eco: the ECO netlist holds $(words $(ECO_REGISTERS)) diagnosis registers checked by name"

# Compare the register cones of the routed 1.0 layout and the new netlist
$(ECO_LAYOUT)/eco_plan.txt: $(ECO_NETLIST) $(FROZEN_LAYOUT)/6_final.v flow/eco_cones.py eco/eco.mk
	@echo "== ECO cones"
	@mkdir -p $(@D)
	NEW_NETLIST=$(ECO_NETLIST) LAYOUT_NETLIST=$(FROZEN_LAYOUT)/6_final.v \
	  LEF_FILES="$(STDCELL_LEF) $(SRAM_LEF)" CELL_LIBERTY=$(STDCELL_SLOW_LIB) ECO_CHANGED="$(ECO_CHANGED)" ECO_PLAN_OUT=$@ $(PYTHON_EXE) flow/eco_cones.py 2>&1 | tee $(ECO_LAYOUT)/eco_cones.log

$(ECO_LAYOUT)/7_route.sha: $(ECO_LAYOUT)/eco_plan.txt FORCE
	$(call hash_inputs,$(ECO_LAYOUT)/eco_plan.txt $(FROZEN_LAYOUT)/8_final.odb flow/load.tcl flow/eco.tcl flow/eco_scan.tcl \
	  flow/repair_limits.tcl flow/route_capacity.tcl flow/repair_hold.tcl $(SDC_SOURCES) $(wildcard $(ECO_SDC_DIR)/*.sdc),$(COMMON_VARS) $(ECO_VARS))

# Copy the cones into the routed 1.0 database, stitch, repair and route the changed nets
$(ECO_LAYOUT)/7_route.odb: $(ECO_LAYOUT)/7_route.sha $(FROZEN_LAYOUT)/8_final.odb
	@echo "== ECO stage"
	@mkdir -p $(ECO_LAYOUT)/reports/eco
	DB_IN=$(FROZEN_LAYOUT)/8_final.odb DB_OUT=$@ ECO_PLAN=$(ECO_LAYOUT)/eco_plan.txt REPORT_DIR=$(ECO_LAYOUT)/reports/eco \
	  CHAINS_OUT=$(ECO_LAYOUT)/eco.chains \
	  CORNERS="$(REPAIR_CORNERS)" CLOCK_TREE_BUILT=1 ECO_LEAF_REACH=$(ECO_LEAF_REACH) ECO_EXTRA_SDC=constraints/diagnosis.sdc \
	  $(LAYOUT_TOOL) flow/eco.tcl 2>&1 | tee $(ECO_LAYOUT)/7_route.log

# Final layout, GDS, views and reports of the ECO, by the frozen stages on the ECO's folders
# With ECO_STAGES set, make knows no rule for synthesis or the stages up to routing, also in its own
# recursions, so the ECO's routed database and netlist stay as the ECO rules made them.
ECO_MAKE = $(MAKE) --no-print-directory ECO_STAGES=1 LAYOUT_DIR=$(ECO_LAYOUT) SYNTH_DIR=$(ECO_SYNTH) MODE_SDC_DIR=$(ECO_SDC_DIR)
$(ECO_LAYOUT)/eco.chains: $(ECO_LAYOUT)/7_route.odb ;

# Take the power taps of the frozen grid, which the project's IR runs feed
$(ECO_LAYOUT)/taps.txt: $(FROZEN_LAYOUT)/taps.txt
	@mkdir -p $(@D)
	cp $< $@

eco-final: $(ECO_LAYOUT)/7_route.odb $(ECO_LAYOUT)/taps.txt eco-frozen-list
	$(ECO_MAKE) final gds views $(ECO_LAYOUT)/8_final.check

# Draw the ECO layout for the README
runs/layout.png: $(ECO_LAYOUT)/6_final.def flow/image.tcl
	@echo "== picture for the README"
	QT_QPA_PLATFORM=offscreen DEF_IN=$< IMAGE_OUT=$@ IMAGE_WIDTH=800 $(IMAGE_TOOL) flow/image.tcl 2>&1 | tee $(ECO_LAYOUT)/readme_image.log

# Run the project's checks on the ECO layout, with the patched RTL, model and bench
# The floorplan check's own cases stay with the 1.0 layout, whose placed stage they need.
ECO_CHECKS = scan-shift reset-x netlist-bench ir-workloads timed-checks handoff-checks
eco-checks: eco-final eco-cases
	$(ECO_MAKE) -j$(CHECKS_JOBS) CHECKS_DIR=$(ECO_DIR)/checks SOURCE_ROOT=$(ECO_SRC) RTL_FILES=$(ECO_DIR)/files.f \
	  LAYOUT_CHAINS=$(ECO_LAYOUT)/eco.chains $(ECO_CHECKS)

# Collect the hand-off views of release 1.1 from the ECO layout
eco-handoff: eco-final
	$(ECO_MAKE) CHECKS_DIR=$(ECO_DIR)/checks SOURCE_ROOT=$(ECO_SRC) RTL_FILES=$(ECO_DIR)/files.f \
	  LAYOUT_CHAINS=$(ECO_LAYOUT)/eco.chains handoff

# See the ECO's own checks fail on bad inputs: synthesis of a copy that misses the change, and
# frozen exceptions that miss one removed gate
ECO_CASES_DIR = $(BUILD)/cases/eco
eco-cases: $(ECO_LAYOUT)/7_route.odb
	@mkdir -p $(ECO_CASES_DIR)
	@echo "== ECO synthesis of a copy without the change, must fail"
	@if $(MAKE) --no-print-directory ECO_NAME=cases/eco_unchanged ECO_PATCH=tests/cases/eco_without_change.patch eco-synth \
	    > $(ECO_CASES_DIR)/unchanged.log 2>&1; then \
	  echo "ECO CASE FAIL: the synthesis of a copy without the change passed"; exit 1; fi
	@grep "^eco: the ECO netlist has no register" $(ECO_CASES_DIR)/unchanged.log
	@echo "== frozen exceptions without one removed gate, must fail"
	@awk '!done && /^  "_/ { done = 1; next } { print }' signoff/$(DESIGN)_$(ECO_NAME).frozen.toml > $(ECO_CASES_DIR)/frozen.toml
	@if $(PYTHON_EXE) eco/frozen_except.py --check $(ECO_LAYOUT)/reports/eco/eco_changes.txt $(ECO_CASES_DIR)/frozen.toml \
	    > $(ECO_CASES_DIR)/frozen.log 2>&1; then \
	  echo "ECO CASE FAIL: exceptions without a removed gate passed"; exit 1; fi
	@cat $(ECO_CASES_DIR)/frozen.log
	@echo "ECO cases failed as they must" | tee $(ECO_CASES_DIR)/eco_cases.pass

# Hold the frozen check's exceptions to the ECO's change list
eco-frozen-list: $(ECO_LAYOUT)/7_route.odb eco/frozen_except.py
	$(PYTHON_EXE) eco/frozen_except.py --check $(ECO_LAYOUT)/reports/eco/eco_changes.txt signoff/$(DESIGN)_$(ECO_NAME).frozen.toml

# Judge the function checks of the patched RTL and bench
eco-function: $(ECO_DIR)/design.json
	signoff run signoff/$(DESIGN)_$(ECO_NAME).toml --only $(FUNCTION_CHECKS) -j 8 --out $(BUILD)/signoff/$(DESIGN)_$(ECO_NAME).function

# Judge power and IR drop of the BIST run on the ECO layout
eco-bist-power: eco-final
	signoff run signoff/$(DESIGN)_$(ECO_NAME).toml --only power,ir -j 8 --out $(BUILD)/signoff/$(DESIGN)_$(ECO_NAME).bist_power \
	  -D power_run=test=bist,seed=9 -D power_from=bist_from_ns -D power_to=bist_to_ns

endif
