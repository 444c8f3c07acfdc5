# Hand-off of tsf_slice to the chip team

# HANDOFF_DIR and LAYOUT_CHAINS are set with the checks' folders and sources in tests/checks.mk
HANDOFF_THREADS ?= 4
SDF_CORNERS = slow fast
STA_TOOL = sta -no_splash -exit
READBACK_TOOL = openroad -no_splash -no_init -exit

# The model may differ from the routed netlist by this much at any port, in ns
MODEL_TOLERANCE = 0.02

HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/$(DESIGN),_pin_order.txt .gds .v .lef .scan .spares) \
    $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib $(HANDOFF_DIR)/$(DESIGN).$(corner).spef) \
    $(foreach mode,$(SIGNOFF_MODES),$(HANDOFF_DIR)/$(DESIGN).$(mode).sdc) \
    $(foreach corner,$(SDF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).sdf)

.PHONY: handoff handoff-readback handoff-validate handoff-cases handoff-checks

# Collect the views, read them back, compare the model with the netlist, and see each check fail once
handoff-checks: handoff handoff-readback handoff-validate handoff-cases spare-map

handoff: $(HANDOFF_DIR)/$(DESIGN).manifest
	@echo "handoff: $(words $(HANDOFF_FILES)) files and the manifest in $(HANDOFF_DIR)"

# Copy a file of the final layout under the name of the design
define copy_file
	@mkdir -p $(@D)
	cp $< $@
endef

$(HANDOFF_DIR)/$(DESIGN).gds: $(LAYOUT_DIR)/6_final.gds
	$(copy_file)
$(HANDOFF_DIR)/$(DESIGN).v: $(LAYOUT_DIR)/6_final.v
	$(copy_file)
$(HANDOFF_DIR)/$(DESIGN).lef: $(LAYOUT_DIR)/6_final.lef
	$(copy_file)
$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib): $(HANDOFF_DIR)/$(DESIGN)_%.lib: $(LAYOUT_DIR)/6_final_%.lib
	$(copy_file)
$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN).$(corner).spef): $(HANDOFF_DIR)/$(DESIGN).%.spef: $(LAYOUT_DIR)/6_final.%.spef
	$(copy_file)
$(foreach mode,$(SIGNOFF_MODES),$(HANDOFF_DIR)/$(DESIGN).$(mode).sdc): $(HANDOFF_DIR)/$(DESIGN).%.sdc: $(LAYOUT_DIR)/6_final.%.sdc
	$(copy_file)
$(foreach corner,$(SDF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).sdf): $(HANDOFF_DIR)/$(DESIGN)_%.sdf: $(LAYOUT_DIR)/6_final_%.sdf
	$(copy_file)

# The final timing of each mode writes that mode's constraints as it read them
$(foreach mode,$(SIGNOFF_MODES),$(LAYOUT_DIR)/6_final.$(mode).sdc): $(LAYOUT_DIR)/6_final.%.sdc: $(LAYOUT_DIR)/reports/8_final/%.timing ;

# Take the pin order as it is kept with the flow, and stop with its name while it is missing
$(HANDOFF_DIR)/$(DESIGN)_pin_order.txt: $(wildcard $(PIN_ORDER))
	@if [ ! -f $(PIN_ORDER) ]; then echo "handoff: $(PIN_ORDER) is missing, and the hand-off needs the pin order"; exit 1; fi
	@mkdir -p $(@D)
	cp $(PIN_ORDER) $@

# Describe the scan chains for the test program, checked against the routed netlist
$(HANDOFF_DIR)/$(DESIGN).scan: $(LAYOUT_CHAINS) $(LAYOUT_DIR)/6_final.v $(LAYOUT_DIR)/6_final.shift.sdc \
    $(LAYOUT_DIR)/6_final.capture.sdc doc/interface.rst handoff/chain_description.py handoff/netlist.py
	@echo "== scan chain description"
	@mkdir -p $(@D)
	$(PYTHON_EXE) handoff/chain_description.py --design $(DESIGN) --chains $(LAYOUT_CHAINS) \
	  --netlist $(LAYOUT_DIR)/6_final.v --liberty $(STDCELL_SLOW_LIB) --liberty $(SRAM_SLOW_LIB) \
	  --shift-sdc $(LAYOUT_DIR)/6_final.shift.sdc --capture-sdc $(LAYOUT_DIR)/6_final.capture.sdc \
	  --interface doc/interface.rst --resets "$(SYNTH_RESETS)" --output $@

# List every file with its checksum and size, and the commit, each time
$(HANDOFF_DIR)/$(DESIGN).manifest: $(HANDOFF_FILES) handoff/manifest.py FORCE
	$(PYTHON_EXE) handoff/manifest.py --design $(DESIGN) --output $@ $(HANDOFF_FILES)

# Fail where a report lacks one of its sections or names a failure
# $(1) report, $(2) sections
define check_report
	@for section in $(2); do \
	  grep -q "^section $$section" $(1) || { echo "$(1): section $$section is missing"; exit 1; }; \
	done
	@if grep -q "^FAIL" $(1); then echo "$(1): a check failed"; exit 1; fi
endef

# Read-back: the block as a macro among registers in a small top, at every corner of the views
READBACK_DIR = $(HANDOFF_DIR)/readback
READBACK_CORNERS = slow typ fast
READBACK_SDC ?= handoff/readback/readback.sdc

$(READBACK_DIR)/$(DESIGN)_readback.v $(READBACK_DIR)/$(DESIGN)_model.v &: $(HANDOFF_DIR)/$(DESIGN).lef handoff/readback/make_top.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) handoff/readback/make_top.py --lef $< --design $(DESIGN) \
	  --top $(READBACK_DIR)/$(DESIGN)_readback.v --wrapper $(READBACK_DIR)/$(DESIGN)_model.v

$(READBACK_DIR)/%.rpt: $(READBACK_DIR)/$(DESIGN)_readback.v $(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_DIR)/$(DESIGN).lef \
    handoff/readback/readback.tcl $(READBACK_SDC)
	@echo "== read-back at the $* corner"
	corner=$*; cell_lib=STDCELL_$${corner^^}_LIB; \
	THREADS=$(HANDOFF_THREADS) BLOCK_LEF=$(HANDOFF_DIR)/$(DESIGN).lef BLOCK_LIB=$(HANDOFF_DIR)/$(DESIGN)_$*.lib \
	  STDCELL_LIB=$${!cell_lib} TOP_VERILOG=$< TOP=$(DESIGN)_readback READBACK_SDC=$(READBACK_SDC) CORNER=$* \
	  REPORT_OUT=$@.new $(READBACK_TOOL) handoff/readback/readback.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	sed -n '/^corner/,/^pins without/p' $@.new
	$(call check_report,$@.new,slack budgets paths)
	mv $@.new $@

handoff-readback: $(foreach corner,$(READBACK_CORNERS),$(READBACK_DIR)/$(corner).rpt)
	@grep -h "^readback:" $^

# Validation of the timing model against the routed netlist, port by port, at every corner of the views
VALIDATE_DIR = $(HANDOFF_DIR)/validate

$(VALIDATE_DIR)/flat_%.slacks: $(LAYOUT_DIR)/8_final.odb $(LAYOUT_DIR)/6_final.%.spef $(SDC_SOURCES) \
    handoff/validate_flat.tcl handoff/port_slacks.tcl flow/load.tcl
	@echo "== $* port slacks of the routed netlist"
	@mkdir -p $(@D)
	DB_IN=$(LAYOUT_DIR)/8_final.odb SPEF_IN=$(LAYOUT_DIR)/6_final.%CORNER%.spef FLOW_SDC=$(MODE_SDC_DIR)/func.sdc CORNERS=$* \
	  CLOCK_TREE_BUILT=1 THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=handoff SLACKS_OUT=$@ \
	  $(LAYOUT_TOOL) handoff/validate_flat.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Time the model twice, with the block's derates and as written
define model_slacks
$(VALIDATE_DIR)/$(1)_%.slacks: $(HANDOFF_DIR)/$(DESIGN)_%.lib $(READBACK_DIR)/$(DESIGN)_model.v \
    handoff/validate_model.tcl handoff/port_slacks.tcl
	@echo "== $$* port slacks of the $(1) model"
	@mkdir -p $$(@D)
	corner=$$*; cell_lib=STDCELL_$$$${corner^^}_LIB; \
	STDCELL_LIB=$$$${!cell_lib} BLOCK_LIB=$$< WRAPPER_VERILOG=$(READBACK_DIR)/$(DESIGN)_model.v WRAPPER=$(DESIGN)_model \
	  DERATE=$(2) HANDOFF_DIR=handoff SLACKS_OUT=$$@ $(STA_TOOL) handoff/validate_model.tcl > $$@.log 2>&1 \
	  || { tail -20 $$@.log; exit 1; }
endef
$(eval $(call model_slacks,derated,1))
$(eval $(call model_slacks,plain,0))

$(VALIDATE_DIR)/%.rpt: $(VALIDATE_DIR)/flat_%.slacks $(VALIDATE_DIR)/derated_%.slacks $(VALIDATE_DIR)/plain_%.slacks \
    handoff/compare_slacks.py
	@echo "== model against the netlist at the $* corner"
	$(PYTHON_EXE) handoff/compare_slacks.py --corner $* --flat $< --model $(word 2,$^) --model-plain $(word 3,$^) \
	  --tolerance $(MODEL_TOLERANCE) --report $@.new || true
	$(call check_report,$@.new,derated plain)
	mv $@.new $@

handoff-validate: $(foreach corner,$(READBACK_CORNERS),$(VALIDATE_DIR)/$(corner).rpt)
	@grep -h "^validate:" $^

# Each check of the hand-off on a bad input, which it must fail
HANDOFF_CASES_DIR = $(HANDOFF_DIR)/cases
handoff-cases: $(LAYOUT_CHAINS) $(LAYOUT_DIR)/6_final.v $(LAYOUT_DIR)/6_final.shift.sdc $(LAYOUT_DIR)/6_final.capture.sdc \
    $(READBACK_DIR)/$(DESIGN)_readback.v $(HANDOFF_DIR)/$(DESIGN)_slow.lib \
    $(VALIDATE_DIR)/flat_slow.slacks $(VALIDATE_DIR)/derated_fast.slacks $(VALIDATE_DIR)/plain_fast.slacks
	@mkdir -p $(HANDOFF_CASES_DIR)
	@echo "== checks of the hand-off on bad inputs"
	awk '/^ *[0-9]+ tck / && count == 0 { held = $$0; count = 1; next } \
	  /^ *[0-9]+ tck / && count == 1 { print; print held; count = 2; next } { print }' $< > $(HANDOFF_CASES_DIR)/swapped.chains
	awk '/\(lockup\)/ && !dropped { dropped = 1; next } { print }' $< > $(HANDOFF_CASES_DIR)/no_lockup.chains
	awk '/^ *[0-9]+ tck / && ++count == 3 { sub(/ tck /, " clk ") } { print }' $< > $(HANDOFF_CASES_DIR)/wrong_clock.chains
	printf 'foreach port [all_inputs] { set_driving_cell -lib_cell sg13g2_buf_2 -pin X $$port }\n' > $(HANDOFF_CASES_DIR)/func.sdc
	sed 's/^set pin_budget(ingress) .*/set pin_budget(ingress) 0.2/' handoff/readback/readback.sdc > $(HANDOFF_CASES_DIR)/readback.sdc
	@passed=0; failed=0; \
	for chains in swapped no_lockup wrong_clock; do \
	  if $(PYTHON_EXE) handoff/chain_description.py --design $(DESIGN) --chains $(HANDOFF_CASES_DIR)/$$chains.chains \
	      --netlist $(LAYOUT_DIR)/6_final.v --liberty $(STDCELL_SLOW_LIB) --liberty $(SRAM_SLOW_LIB) \
	      --shift-sdc $(LAYOUT_DIR)/6_final.shift.sdc --capture-sdc $(LAYOUT_DIR)/6_final.capture.sdc \
	      --interface doc/interface.rst --output $(HANDOFF_CASES_DIR)/$$chains.scan \
	      > $(HANDOFF_CASES_DIR)/$$chains.log 2>&1; then \
	    failed=$$((failed + 1)); echo "cases: chain description of $$chains.chains passed, and must not"; \
	  else \
	    passed=$$((passed + 1)); echo "cases: chain description of $$chains.chains failed as it must:"; \
	    grep -m 2 "FAIL" $(HANDOFF_CASES_DIR)/$$chains.log; \
	  fi; \
	done; \
	if $(MAKE) --no-print-directory VIEW_SDC_DIR=$(HANDOFF_CASES_DIR)/views SDC_SOURCES=$(HANDOFF_CASES_DIR)/func.sdc \
	    $(HANDOFF_CASES_DIR)/views/func.sdc > $(HANDOFF_CASES_DIR)/views.log 2>&1; then \
	  failed=$$((failed + 1)); echo "cases: views constraints kept a driving cell, and passed"; \
	else \
	  passed=$$((passed + 1)); echo "cases: views constraints with a driving cell failed as they must:"; \
	  grep -m 1 "views:" $(HANDOFF_CASES_DIR)/views.log; \
	fi; \
	if $(MAKE) --no-print-directory READBACK_SDC=$(HANDOFF_CASES_DIR)/readback.sdc READBACK_DIR=$(HANDOFF_CASES_DIR)/readback \
	    $(HANDOFF_CASES_DIR)/readback/slow.rpt > $(HANDOFF_CASES_DIR)/readback.log 2>&1; then \
	  failed=$$((failed + 1)); echo "cases: read-back with a 0.2 ns ingress budget passed, and must not"; \
	else \
	  passed=$$((passed + 1)); echo "cases: read-back with a 0.2 ns ingress budget failed as it must:"; \
	  grep -m 1 "^FAIL" $(HANDOFF_CASES_DIR)/readback/slow.rpt.new; \
	fi; \
	if $(PYTHON_EXE) handoff/compare_slacks.py --corner slow --flat $(VALIDATE_DIR)/flat_slow.slacks \
	    --model $(VALIDATE_DIR)/derated_fast.slacks --model-plain $(VALIDATE_DIR)/plain_fast.slacks \
	    --tolerance $(MODEL_TOLERANCE) --report $(HANDOFF_CASES_DIR)/validate.rpt > $(HANDOFF_CASES_DIR)/validate.log 2>&1; then \
	  failed=$$((failed + 1)); echo "cases: fast model against the slow netlist passed, and must not"; \
	else \
	  passed=$$((passed + 1)); echo "cases: fast model against the slow netlist failed as it must:"; \
	  grep "^validate:" $(HANDOFF_CASES_DIR)/validate.rpt; \
	fi; \
	echo "cases: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
