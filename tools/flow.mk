# Tool commands of the flow

SYNTH_TOOL = gatesyn
LAYOUT_TOOL = laypnr -exit
IMAGE_TOOL = openroad -no_init -no_splash -gui

# Synthesis
$(NETLIST): $(SYNTH_DIR)/inputs.sha tools/synth.tcl
	@echo "== synthesis"
	$(SYNTH_TOOL) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

# Layout stages, each from the database of the one before
$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha $(NETLIST)
	@echo "== floorplan"
	NETLIST=$(NETLIST) DB_OUT=$@ $(LAYOUT_TOOL) flow/floorplan.tcl 2>&1 | tee $(LAYOUT_DIR)/1_floorplan.log

$(LAYOUT_DIR)/2_scan_swap.odb: $(LAYOUT_DIR)/2_scan_swap.sha $(LAYOUT_DIR)/1_floorplan.odb
	@echo "== scan flop swap"
	DB_IN=$(LAYOUT_DIR)/1_floorplan.odb DB_OUT=$@ $(LAYOUT_TOOL) flow/scan_swap.tcl 2>&1 | tee $(LAYOUT_DIR)/2_scan_swap.log

$(LAYOUT_DIR)/3_pdn.odb: $(LAYOUT_DIR)/3_pdn.sha $(LAYOUT_DIR)/2_scan_swap.odb
	@echo "== power grid"
	DB_IN=$(LAYOUT_DIR)/2_scan_swap.odb DB_OUT=$@ TAP_FILE=$(LAYOUT_DIR)/taps.txt \
	  $(LAYOUT_TOOL) flow/pdn.tcl 2>&1 | tee $(LAYOUT_DIR)/3_pdn.log

$(LAYOUT_DIR)/4_global_place.odb: $(LAYOUT_DIR)/4_global_place.sha $(LAYOUT_DIR)/3_pdn.odb
	@echo "== global placement"
	DB_IN=$(LAYOUT_DIR)/3_pdn.odb DB_OUT=$@ DEF_OUT=$(LAYOUT_DIR)/4_global_place.def \
	  $(LAYOUT_TOOL) flow/global_place.tcl 2>&1 | tee $(LAYOUT_DIR)/4_global_place.log

$(LAYOUT_DIR)/4_global_place.def: $(LAYOUT_DIR)/4_global_place.odb

$(LAYOUT_DIR)/5_place.odb: $(LAYOUT_DIR)/5_place.sha $(LAYOUT_DIR)/4_global_place.odb
	@echo "== placement"
	@mkdir -p $(LAYOUT_DIR)/reports
	DB_IN=$(LAYOUT_DIR)/4_global_place.odb DB_OUT=$@ DEF_OUT=$(LAYOUT_DIR)/5_place.def \
	  REPORT_DIR=$(LAYOUT_DIR)/reports $(LAYOUT_TOOL) flow/place.tcl 2>&1 | tee $(LAYOUT_DIR)/5_place.log

$(LAYOUT_DIR)/5_place.def: $(LAYOUT_DIR)/5_place.odb

$(LAYOUT_DIR)/6_cts.odb: $(LAYOUT_DIR)/6_cts.sha $(LAYOUT_DIR)/5_place.odb
	@echo "== clock trees"
	DB_IN=$(LAYOUT_DIR)/5_place.odb DB_OUT=$@ DEF_OUT=$(LAYOUT_DIR)/6_cts.def CORNERS="$(REPAIR_CORNERS)" \
	  $(LAYOUT_TOOL) flow/cts.tcl 2>&1 | tee $(LAYOUT_DIR)/6_cts.log

$(LAYOUT_DIR)/6_cts.def: $(LAYOUT_DIR)/6_cts.odb

# Timing of the clock tree stage in each sign-off mode, at both corners
$(LAYOUT_DIR)/reports/6_cts/%.timing: $(LAYOUT_DIR)/6_cts.odb constraints/%.sdc flow/timing.tcl flow/load.tcl
	@echo "== $* timing after the clock trees"
	@mkdir -p $(@D)
	DB_IN=$< FLOW_SDC=constraints/$*.sdc MODE=$* REPORT_OUT=$@ CORNERS="$(REPAIR_CORNERS)" CLOCK_TREE_BUILT=1 \
	  $(LAYOUT_TOOL) flow/timing.tcl 2>&1 | tee $@.log

# Skew and insertion delay, one corner a session
$(LAYOUT_DIR)/reports/%/clocks.rpt: $(LAYOUT_DIR)/%.odb flow/clock_report.tcl flow/load.tcl
	@echo "== clock report of $*"
	@mkdir -p $(@D)
	for corner in $(REPAIR_CORNERS); do \
	  DB_IN=$< REPORT_OUT=$@.$$corner CORNERS=$$corner CLOCK_TREE_BUILT=1 \
	    $(LAYOUT_TOOL) flow/clock_report.tcl > $@.$$corner.log 2>&1 || exit 1; \
	done
	cat $(foreach corner,$(REPAIR_CORNERS),$@.$(corner)) > $@
	cat $@

# Slow corner timing of the placed design in one mode
$(LAYOUT_DIR)/reports/%.timing: $(LAYOUT_DIR)/5_place.odb constraints/%.sdc flow/timing.tcl flow/load.tcl
	@echo "== $* timing"
	@mkdir -p $(@D)
	DB_IN=$(LAYOUT_DIR)/5_place.odb FLOW_SDC=constraints/$*.sdc MODE=$* REPORT_OUT=$@ \
	  $(LAYOUT_TOOL) flow/timing.tcl 2>&1 | tee $@.log

# Floorplan and scan targets, held to a database
$(LAYOUT_DIR)/%.check: $(LAYOUT_DIR)/%.check.sha $(LAYOUT_DIR)/%.odb
	@echo "== floorplan check of $*"
	DB_IN=$(LAYOUT_DIR)/$*.odb CHECK_STAGE=$* SCAN_CHAIN_FILE=$(LAYOUT_DIR)/$*.chains CHECK_CHAINS=$(if $(and $(filter 4_% 5_%,$*),$(wildcard flow/scan_stitch.tcl)),1,0) \
	  $(LAYOUT_TOOL) flow/check_floorplan.tcl 2>&1 | tee $@.log
	cp $@.log $@

# Picture of the layout, from its DEF
$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.def flow/image.tcl
	@echo "== picture of $*"
	QT_QPA_PLATFORM=offscreen DEF_IN=$< IMAGE_OUT=$@ $(IMAGE_TOOL) flow/image.tcl 2>&1 | tee $(LAYOUT_DIR)/$*.image.log

# Fail at once where a tool of the flow is missing
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present: gatesyn laypnr poppy eqcheck"
