# ECO 2, release 2.1: forced idle per egress port, as a change of metal alone on the 2.0 layout

ECO2_NAME = eco2
ECO2_DIR = $(BUILD)/$(ECO2_NAME)
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCH = eco/force_idle.patch
ECO2_SYNTH = $(ECO2_DIR)/synth
ECO2_LAYOUT = $(ECO2_DIR)/flow
ECO2_NETLIST = $(ECO2_SYNTH)/$(DESIGN).v
ECO2_REVISION = 4
# Registers that only the patched RTL has; synthesis of an unpatched copy must not pass
ECO2_REGISTERS = registers.force_idle[0] registers.force_idle[3]
ECO2_FROZEN_FILES = $(shell git ls-files rtl model tb design.json 2>/dev/null)
BASE_LAYOUT = $(BUILD)/flow

# The final stages run again on the ECO's folders in a make of their own, which must not see these rules
ifndef ECO_STAGES

.PHONY: eco2-source eco2-synth eco2-layout eco2-final eco2-function eco2-logic signoff-eco2 release-eco2 \
    eco2-bist-power eco2-checks eco2-handoff eco2-cases eco2-paths eco2-compare
eco2-source: $(ECO2_DIR)/design.json
eco2-synth: $(ECO2_NETLIST)
eco2-layout: $(ECO2_LAYOUT)/7_route.odb

$(ECO2_DIR)/source.sha: FORCE
	$(call hash_inputs,$(ECO2_PATCH) $(ECO2_FROZEN_FILES) eco/force_idle.mk,ECO2_NAME ECO2_REVISION)

# Copy the frozen RTL, model and bench, and apply the patch, which must fit exactly
$(ECO2_DIR)/design.json: $(ECO2_DIR)/source.sha $(ECO2_PATCH) eco/design_json.py
	@echo "== ECO 2 source: $(ECO2_PATCH) on a copy of the 2.0 files"
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r --parents $(ECO2_FROZEN_FILES) $(ECO2_SRC)/
	cd $(ECO2_SRC) && patch -p1 --dry-run -F0 --no-backup-if-mismatch < $(abspath $(ECO2_PATCH)) > $(abspath $(ECO2_DIR))/patch.log
	@if grep -E -i 'offset|fuzz|fail|reject|malformed' $(ECO2_DIR)/patch.log; then \
	  echo "eco2: $(ECO2_PATCH) does not apply exactly to the 2.0 files"; exit 1; fi
	cd $(ECO2_SRC) && patch -p1 -F0 --no-backup-if-mismatch < $(abspath $(ECO2_PATCH)) | tee -a $(abspath $(ECO2_DIR))/patch.log
	grep -q "REVISION = 4'h$(ECO2_REVISION);" $(ECO2_SRC)/rtl/tsf_slice.sv || \
	  { echo "eco2: the patched RTL is not at revision $(ECO2_REVISION)"; exit 1; }
	sed -e 's@//.*@@' $(ECO2_SRC)/rtl/files.f | awk 'NF { print "$(ECO2_SRC)/" $$1 }' > $(ECO2_DIR)/files.f
	$(PYTHON_EXE) eco/design_json.py $(ECO2_SRC)/design.json $(ECO2_SRC) > $@.new
	mv $@.new $@

# Synthesize the copy from its own file list, with the frozen script and constraints
$(ECO2_SYNTH)/inputs.sha: $(ECO2_DIR)/design.json FORCE
	$(call hash_inputs,tools/synth.tcl $(ECO2_DIR)/files.f $(shell cat $(ECO2_DIR)/files.f 2>/dev/null) $(SDC_SOURCES),$(SYNTH_VARS))

$(ECO2_NETLIST): $(ECO2_SYNTH)/inputs.sha tools/synth.tcl
	@echo "== ECO 2 synthesis"
	@mkdir -p $(ECO2_SYNTH)
	RTL_FILES=$(ECO2_DIR)/files.f SYNTH_DIR=$(ECO2_SYNTH) $(SYNTH_TOOL) tools/synth.tcl > $(ECO2_SYNTH)/synth.log 2>&1
	@for register in $(ECO2_REGISTERS); do \
	  grep -F -q "$$register" $@ || \
	    { echo "eco2: the ECO netlist has no register $$register, so it was not synthesized from the patched copy"; rm -f $@; exit 1; }; \
	done
	@echo "eco2: the ECO netlist holds the FORCE_IDLE registers, checked by name"

$(ECO2_LAYOUT)/7_route.sha: FORCE
	$(call hash_inputs,$(BASE_LAYOUT)/8_final.odb flow/load.tcl flow/force_idle.tcl flow/metal_edit.tcl flow/route_capacity.tcl \
	  $(SDC_SOURCES),$(COMMON_VARS) ECO2_REVISION FILL_CELLS DETAIL_ROUTE_BOTTOM_LAYER MAX_ROUTING_LAYER DETAIL_ROUTE_TIME_LIMIT \
	  MACRO_HALO ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 ROUTE_ADJUST_UPPER ROUTE_ADJUST_GAP ROUTE_GAP_MOUTH ROUTE_GCELL)

# Connect the spare cells on a copy of the final 2.0 database, move the straps and route the changed nets
$(ECO2_LAYOUT)/7_route.odb: $(ECO2_LAYOUT)/7_route.sha $(BASE_LAYOUT)/8_final.odb
	@echo "== ECO 2 metal stage"
	@mkdir -p $(ECO2_LAYOUT)/reports/eco2
	DB_IN=$(BASE_LAYOUT)/8_final.odb DB_OUT=$@ DEF_OUT=$(ECO2_LAYOUT)/7_route.def NETLIST_OUT=$(ECO2_LAYOUT)/7_route.v \
	  REPORT_DIR=$(ECO2_LAYOUT)/reports/eco2 METAL_REVISION=$(ECO2_REVISION) CLOCK_TREE_BUILT=1 \
	  $(LAYOUT_TOOL) flow/force_idle.tcl 2>&1 | tee $(ECO2_LAYOUT)/7_route.log

$(ECO2_LAYOUT)/7_route.def $(ECO2_LAYOUT)/7_route.v: $(ECO2_LAYOUT)/7_route.odb ;

# Final layout, GDS, views and reports of the ECO, by the frozen final stages on the ECO's folders
ECO2_MAKE = $(MAKE) --no-print-directory ECO_STAGES=1 LAYOUT_DIR=$(ECO2_LAYOUT) SYNTH_DIR=$(ECO2_SYNTH)

# Take the power taps of the frozen grid, which the project's IR runs feed
$(ECO2_LAYOUT)/taps.txt: $(BASE_LAYOUT)/taps.txt
	@mkdir -p $(@D)
	cp $< $@

eco2-final: $(ECO2_LAYOUT)/7_route.odb $(ECO2_LAYOUT)/taps.txt
	$(ECO2_MAKE) final gds views $(ECO2_LAYOUT)/8_final.check

# Judge the connections of the metal stage before the routing is relied on
eco2-logic: $(ECO2_LAYOUT)/7_route.def $(ECO2_NETLIST)
	signoff run signoff/$(DESIGN)_$(ECO2_NAME).toml --only structure,equiv,rtl -j 8 \
	  -D eco2_def=$(ECO2_LAYOUT)/7_route.def --out $(BUILD)/signoff/$(DESIGN)_$(ECO2_NAME).logic

# Judge the function checks of the patched RTL and bench
eco2-function: $(ECO2_DIR)/design.json
	signoff run signoff/$(DESIGN)_$(ECO2_NAME).toml --only $(FUNCTION_CHECKS) -j 8 --out $(BUILD)/signoff/$(DESIGN)_$(ECO2_NAME).function

# Judge the ECO configuration whole, and its release bars
signoff-eco2: eco2-final $(ECO2_NETLIST)
	signoff run signoff/$(DESIGN)_$(ECO2_NAME).toml --out $(BUILD)/signoff/$(DESIGN)_$(ECO2_NAME)
release-eco2:
	signoff run signoff/$(DESIGN)_$(ECO2_NAME).toml --release --out $(BUILD)/signoff/$(DESIGN)_$(ECO2_NAME).release

# Judge power and IR drop of the BIST run on the ECO layout
eco2-bist-power: eco2-final
	signoff run signoff/$(DESIGN)_$(ECO2_NAME).toml --only power,ir -j 8 --out $(BUILD)/signoff/$(DESIGN)_$(ECO2_NAME).bist_power \
	  -D power_run=test=bist,seed=9 -D power_from=bist_from_ns -D power_to=bist_to_ns

# Write the chain description of the changed database, which the scan checks and the hand-off read
$(ECO2_LAYOUT)/8_final.chains: $(ECO2_LAYOUT)/8_final.odb flow/write_chains.tcl flow/chain_trace.tcl
	@echo "== scan chains of the ECO 2 layout"
	DB_IN=$< SCAN_CHAIN_FILE=$@ $(LAYOUT_TOOL) flow/write_chains.tcl > $@.log 2>&1 || { tail -20 $@.log; rm -f $@; exit 1; }
	grep "chain_trace:" $@.log

# Run the project's checks on the ECO layout, with the patched RTL, model and bench
# The floorplan check's own cases stay with the 2.0 layout, whose placed stage they need. The timed
# bench runs add the run that checks FORCE_IDLE at the ports.
ECO2_CHECKS = scan-shift reset-x netlist-bench ir-workloads timed-checks handoff-checks pins-check
ECO2_TIMED_TESTS = bist bist_fault tap reset_tap force_idle
ECO2_USED = $(ECO2_LAYOUT)/reports/eco2/spares_used.txt
ECO2_CHECK_MAKE = $(ECO2_MAKE) CHECKS_DIR=$(ECO2_DIR)/checks SOURCE_ROOT=$(ECO2_SRC) RTL_FILES=$(ECO2_DIR)/files.f \
  LAYOUT_CHAINS=$(ECO2_LAYOUT)/8_final.chains SPARE_IN_USE="$$(tr '\n' ' ' < $(ECO2_USED))" TIMED_BENCH_TESTS="$(ECO2_TIMED_TESTS)"
eco2-checks: eco2-final $(ECO2_LAYOUT)/8_final.chains $(ECO2_DIR)/design.json
	$(ECO2_CHECK_MAKE) -j$(CHECKS_JOBS) $(ECO2_CHECKS)

# Collect the hand-off views of release 2.1 from the ECO layout
eco2-handoff: eco2-final $(ECO2_LAYOUT)/8_final.chains $(ECO2_DIR)/design.json
	$(ECO2_CHECK_MAKE) handoff

# Report the slack of the paths through the new nets in each mode that times them, at both corners
ECO2_PATH_MODES = func capture bist tap
ECO2_PATH_REPORTS = $(foreach mode,$(ECO2_PATH_MODES),$(foreach corner,slow fast,$(ECO2_LAYOUT)/reports/new_paths/$(mode).$(corner).rpt))
eco2-paths: $(ECO2_PATH_REPORTS)
$(ECO2_LAYOUT)/reports/new_paths/%.rpt: $(ECO2_LAYOUT)/8_final.odb flow/new_paths.tcl flow/load.tcl
	@mkdir -p $(@D)
	DB_IN=$< FLOW_SDC=$(MODE_SDC_DIR)/$(basename $*).sdc CORNERS=$(subst .,,$(suffix $*)) CLOCK_TREE_BUILT=1 \
	  PARASITICS=$(ECO2_LAYOUT)/6_final.%CORNER%.spef NEW_NETS='force_idle*' REPORT_OUT=$@ THREADS=2 \
	  $(LAYOUT_TOOL) flow/new_paths.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Hold the 2.1 layout to the 2.0 one: every component and every base layer the same. Then see the
# ECO's own checks fail on bad inputs: the comparisons on a DEF without one cell and a GDS with one
# cell shifted, and the ECO synthesis on a copy that moves the revision but lacks FORCE_IDLE.
ECO2_COMPARE_DIR = $(ECO2_DIR)/compare
ECO2_COMPARE_MAKE = $(MAKE) --no-print-directory COMPARE_START_DEF=$(BASE_LAYOUT)/6_final.def \
  COMPARE_FINAL_DEF=$(ECO2_LAYOUT)/6_final.def COMPARE_START_GDS=$(BASE_LAYOUT)/6_final.gds \
  COMPARE_FINAL_GDS=$(ECO2_LAYOUT)/6_final.gds COMPARE_DIR=$(ECO2_COMPARE_DIR)
eco2-compare: eco2-final gds
	$(ECO2_COMPARE_MAKE) layout-compare

eco2-cases: eco2-final gds
	$(ECO2_COMPARE_MAKE) layout-compare-cases
	@echo "== ECO 2 synthesis of a copy with the revision alone, must fail"
	@mkdir -p $(BUILD)/cases
	@if $(MAKE) --no-print-directory ECO2_NAME=cases/eco2_revision_only ECO2_PATCH=tests/cases/eco2_revision_only.patch \
	    eco2-synth > $(BUILD)/cases/eco2_revision_only.log 2>&1; then \
	  echo "ECO 2 CASE FAIL: the synthesis of a copy without FORCE_IDLE passed"; exit 1; fi
	@grep "^eco2: the ECO netlist has no register" $(BUILD)/cases/eco2_revision_only.log
	@echo "the ECO 2 cases failed as they must" | tee $(BUILD)/cases/eco2_cases.pass

# Draw the final layout of release 2.1 for the README
runs/layout.png: $(ECO2_LAYOUT)/7_route.odb flow/image.tcl
	$(ECO2_MAKE) $(ECO2_LAYOUT)/6_final.def
	@echo "== picture for the README"
	QT_QPA_PLATFORM=offscreen DEF_IN=$(ECO2_LAYOUT)/6_final.def IMAGE_OUT=$@ IMAGE_WIDTH=800 $(IMAGE_TOOL) flow/image.tcl 2>&1 \
	  | tee $(ECO2_LAYOUT)/readme_image.log
endif

# Run the bench, coverage and mutants of the patched sources in CI, since they are the shipped function
CI_STEPS += eco2-function
