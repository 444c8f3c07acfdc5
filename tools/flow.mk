# Tool commands of the flow

# Constraints of the sign-off modes, which an ECO layout takes from a folder of its own
MODE_SDC_DIR ?= constraints

SYNTH_TOOL = gatesyn
LAYOUT_TOOL = laypnr -exit
IMAGE_TOOL = openroad -no_init -no_splash -gui

# Synthesis and the stages up to routing, which an ECO layout has not: its routed database comes from
# the ECO stage alone, and a make on its folders must never build one of them
ifndef ECO_STAGES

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
	DB_IN=$(LAYOUT_DIR)/5_place.odb DB_OUT=$@ DEF_OUT=$(LAYOUT_DIR)/6_cts.def CORNERS="$(REPAIR_CORNERS)" TRUNK_LAYERS=tools/trunk_layers.tcl \
	  $(LAYOUT_TOOL) flow/cts.tcl 2>&1 | tee $(LAYOUT_DIR)/6_cts.log

$(LAYOUT_DIR)/6_cts.def: $(LAYOUT_DIR)/6_cts.odb

$(LAYOUT_DIR)/7_route.odb: $(LAYOUT_DIR)/7_route.sha $(LAYOUT_DIR)/6_cts.odb
	@echo "== routing"
	@mkdir -p $(LAYOUT_DIR)/reports/7_route
	DB_IN=$(LAYOUT_DIR)/6_cts.odb DB_OUT=$@ REPORT_DIR=$(LAYOUT_DIR)/reports/7_route CORNERS="$(REPAIR_CORNERS)" CLOCK_TREE_BUILT=1 \
	  ROUTED_REPAIR=tools/routed_repair.tcl $(LAYOUT_TOOL) flow/route.tcl 2>&1 | tee $(LAYOUT_DIR)/7_route.log

$(LAYOUT_DIR)/7_sizing.odb: $(LAYOUT_DIR)/7_sizing.sha $(LAYOUT_DIR)/7_route.odb
	@echo "== power sizing"
	@mkdir -p $(LAYOUT_DIR)/reports/7_sizing
	DB_IN=$(LAYOUT_DIR)/7_route.odb DB_OUT=$@ REPORT_DIR=$(LAYOUT_DIR)/reports/7_sizing CORNERS="$(REPAIR_CORNERS)" CLOCK_TREE_BUILT=1 \
	  $(LAYOUT_TOOL) flow/power_sizing.tcl 2>&1 | tee $(LAYOUT_DIR)/7_sizing.log

endif

$(LAYOUT_DIR)/8_final.odb: $(LAYOUT_DIR)/8_final.sha $(LAYOUT_DIR)/7_sizing.odb
	@echo "== final layout, netlist and parasitics"
	DB_IN=$(LAYOUT_DIR)/7_sizing.odb DB_OUT=$@ DEF_OUT=$(LAYOUT_DIR)/6_final.def NETLIST_OUT=$(LAYOUT_DIR)/6_final.v \
	  SPEF_OUT=$(LAYOUT_DIR)/6_final.%CORNER%.spef CORNERS=typ CLOCK_TREE_BUILT=1 \
	  $(LAYOUT_TOOL) flow/final.tcl 2>&1 | tee $(LAYOUT_DIR)/8_final.log

$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/6_final.$(corner).spef): \
    $(LAYOUT_DIR)/8_final.odb

# GDS from the final DEF and the kit's cell and SRAM layouts
$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.def flow/gds.py
	@echo "== GDS"
	DEF_IN=$< GDS_OUT=$@ LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map CELL_GDS="$(STDCELL_GDS) $(SRAM_GDS)" \
	  $(PYTHON_EXE) flow/gds.py 2>&1 | tee $(LAYOUT_DIR)/6_final.gds.log

# Constraints of the views: the func mode without its driving cells
# A timing model can count a port's driving cell into every arc of that port, so the copies in the build drop
# those lines, and the step stops if one is left in another form.
VIEW_SDC_DIR = $(LAYOUT_DIR)/views_sdc
$(VIEW_SDC_DIR)/func.sdc: $(SDC_SOURCES)
	@echo "== constraints of the timing views"
	@mkdir -p $(@D)
	for file in $(SDC_SOURCES); do sed '/^[[:space:]]*set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	@if grep -n set_driving_cell $(@D)/*.sdc; then echo "views: a driving cell is left in the constraints"; exit 1; fi

# Liberty view of each corner, one corner a session, and the abstract with the first
VIEW_THREADS ?= $(THREADS)
$(LAYOUT_DIR)/6_final_%.lib: $(LAYOUT_DIR)/8_final.odb $(LAYOUT_DIR)/6_final.%.spef $(VIEW_SDC_DIR)/func.sdc flow/views.tcl flow/load.tcl
	@echo "== $* timing view"
	DB_IN=$(LAYOUT_DIR)/8_final.odb SPEF_IN=$(LAYOUT_DIR)/6_final.%CORNER%.spef LIB_OUT=$@ FLOW_SDC=$(VIEW_SDC_DIR)/func.sdc \
	  CORNERS=$* CLOCK_TREE_BUILT=1 THREADS=$(VIEW_THREADS) $(if $(filter $*,$(firstword $(VIEW_CORNERS))),LEF_OUT=$(LAYOUT_DIR)/6_final.lef) \
	  $(LAYOUT_TOOL) flow/views.tcl 2>&1 | tee $(LAYOUT_DIR)/6_final_$*.lib.log

$(LAYOUT_DIR)/6_final.lef: $(LAYOUT_DIR)/6_final_$(firstword $(VIEW_CORNERS)).lib

# Timing of a stage in each sign-off mode, at both corners, on that stage's wires
PARASITICS_6_cts = placement
PARASITICS_8_final = $(LAYOUT_DIR)/6_final.%CORNER%.spef
define stage_timing
$(LAYOUT_DIR)/reports/$(1)/%.timing: $(LAYOUT_DIR)/$(1).odb $(MODE_SDC_DIR)/%.sdc flow/timing.tcl flow/load.tcl
	@echo "== $$* timing of $(1)"
	@mkdir -p $$(@D)
	DB_IN=$$< FLOW_SDC=$(MODE_SDC_DIR)/$$*.sdc MODE=$$* REPORT_OUT=$$@ CORNERS="$(REPAIR_CORNERS)" CLOCK_TREE_BUILT=1 \
	  PARASITICS=$(PARASITICS_$(1)) $(if $(filter 8_final,$(1)),SDC_OUT=$(LAYOUT_DIR)/6_final.$$*.sdc) \
	  $(LAYOUT_TOOL) flow/timing.tcl 2>&1 | tee $$@.log
endef
$(foreach stage,6_cts 8_final,$(eval $(call stage_timing,$(stage))))

# Skew and insertion delay, one corner a session
$(LAYOUT_DIR)/reports/%/clocks.rpt: $(LAYOUT_DIR)/%.odb flow/clock_report.tcl flow/load.tcl
	@echo "== clock report of $*"
	@mkdir -p $(@D)
	for corner in $(CLOCK_REPORT_CORNERS); do \
	  DB_IN=$< REPORT_OUT=$@.$$corner CORNERS=$$corner CLOCK_TREE_BUILT=1 PARASITICS=$(PARASITICS_$*) \
	    $(LAYOUT_TOOL) flow/clock_report.tcl > $@.$$corner.log 2>&1 || exit 1; \
	done
	cat $(foreach corner,$(CLOCK_REPORT_CORNERS),$@.$(corner)) > $@
	cat $@

# Slow corner timing of the placed design in one mode
$(LAYOUT_DIR)/reports/%.timing: $(LAYOUT_DIR)/5_place.odb $(MODE_SDC_DIR)/%.sdc flow/timing.tcl flow/load.tcl
	@echo "== $* timing"
	@mkdir -p $(@D)
	DB_IN=$(LAYOUT_DIR)/5_place.odb FLOW_SDC=$(MODE_SDC_DIR)/$*.sdc MODE=$* REPORT_OUT=$@ \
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
