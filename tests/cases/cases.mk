# Layout checks on bad copies of the design

CASES_DIR = $(BUILD)/cases
CASES_THREADS = 4
CASES_SCRIPTS = tests/cases/utilization.tcl tests/cases/hold_area.tcl tests/cases/chain_length.tcl tests/cases/check_hold.tcl \
    tests/cases/pin_swap.tcl
CASES_DATABASES = $(LAYOUT_DIR)/5_place.odb $(LAYOUT_DIR)/8_final.odb

# Faults: flops past the placed utilization, delay cells named as hold repair's, a chain cut short,
# two neighbouring ingress pins swapped
UTILIZATION_CELL = sg13g2_dfrbpq_1
HOLD_CELL = sg13g2_dlygate4sd3_1
CASE_EXCESS = 1
CASE_CHAIN = 3
CASE_POSITION = 300
CASE_SKIP = 20
CASE_PINS = ing_fp[3] ing_data[29]

# Checks as the flow runs them, on the placed stage with its chains and on the final stage
CASES_FLOORPLAN_CHECK = CHECK_STAGE=5_place CHECK_CHAINS=1 $(LAYOUT_TOOL) $(FLOW_DIR)/check_floorplan.tcl
CASES_HOLD_CHECK = CORNERS=typ CLOCK_TREE_BUILT=1 $(LAYOUT_TOOL) tests/cases/check_hold.tcl
CASES_RESULT_LINES = -e '^check_floorplan: \(pass\|FAIL\) \(placed\|chains\|pins\)' -e '^check_floorplan: all' -e '^hold_cells: ' -e '^Error: ' -e '^ir: .* over ' -e '^IR FAIL'

.PHONY: check-cases
check-cases: $(CASES_DIR)/check_cases.pass

# Run the cases on 4 threads, beside other work
$(CASES_DIR)/%: THREADS = $(CASES_THREADS)

# Run a check that must pass, keep its log, and note its exit status and result lines
# $(1) settings and command, $(2) line that the log must hold
define must_pass
	@status=0; $(1) > $@.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then \
	  tail -5 $@.log; echo "check-cases: FAIL the check stopped with exit $$status on a good database, see $@.log"; exit 1; fi; \
	grep -q -e '$(2)' $@.log || { echo "check-cases: FAIL no line '$(2)' in $@.log"; exit 1; }; \
	{ grep $(CASES_RESULT_LINES) $@.log; echo "exit $$status"; } | tee $@
endef

# Run a check that must fail with the given line
define must_fail
	@status=0; $(1) > $@.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "check-cases: FAIL the check passed a bad copy, see $@.log"; exit 1; fi; \
	grep -q -e '$(2)' $@.log || { tail -5 $@.log; echo "check-cases: FAIL no line '$(2)' in $@.log"; exit 1; }; \
	{ grep $(CASES_RESULT_LINES) $@.log; echo "exit $$status"; } | tee $@
endef

# Take the databases as they stand, so that no flow stage is started from here
$(CASES_DIR)/inputs.sha: FORCE
	@for database in $(CASES_DATABASES); do \
	  [ -f $$database ] || { echo "check-cases: FAIL $$database is missing, build the layout first"; exit 1; }; \
	done
	$(call hash_inputs,$(CASES_DATABASES) flow/load.tcl flow/check_floorplan.tcl flow/pin_order.tcl $(PIN_ORDER) flow/scan_chains.tcl flow/hold_cells.tcl \
	  $(CASES_SCRIPTS) tests/cases/cases.mk,$(COMMON_VARS) $(FLOORPLAN_VARS) $(SCAN_VARS) $(GLOBAL_PLACE_VARS) HOLD_AREA_LIMIT)

# Real databases
$(CASES_DIR)/5_place.check: $(CASES_DIR)/inputs.sha
	@echo "== floorplan check of 5_place, must pass"
	$(call must_pass,DB_IN=$(LAYOUT_DIR)/5_place.odb SCAN_CHAIN_FILE=$(CASES_DIR)/5_place.chains $(CASES_FLOORPLAN_CHECK),^check_floorplan: all checks passed)

$(CASES_DIR)/8_final.check: $(CASES_DIR)/inputs.sha
	@echo "== hold cell check of 8_final, must pass"
	$(call must_pass,DB_IN=$(LAYOUT_DIR)/8_final.odb $(CASES_HOLD_CHECK),^hold_cells: .* limit $(HOLD_AREA_LIMIT)%)

# Flops added to the placed stage
$(CASES_DIR)/utilization.odb: $(CASES_DIR)/inputs.sha
	@echo "== utilization copy of 5_place"
	DB_IN=$(LAYOUT_DIR)/5_place.odb DB_OUT=$@ CASE_CELL=$(UTILIZATION_CELL) CASE_EXCESS=$(CASE_EXCESS) \
	  $(LAYOUT_TOOL) tests/cases/utilization.tcl 2>&1 | tee $@.log

$(CASES_DIR)/utilization.check: $(CASES_DIR)/utilization.odb
	@echo "== floorplan check of the utilization copy, must fail"
	$(call must_fail,DB_IN=$< SCAN_CHAIN_FILE=$(CASES_DIR)/utilization.chains $(CASES_FLOORPLAN_CHECK),^check_floorplan: FAIL placed utilization .* more repair than the outline allows for)

# Delay cells added to the final stage
$(CASES_DIR)/hold_area.odb: $(CASES_DIR)/inputs.sha
	@echo "== hold area copy of 8_final"
	DB_IN=$(LAYOUT_DIR)/8_final.odb DB_OUT=$@ CASE_CELL=$(HOLD_CELL) CASE_EXCESS=$(CASE_EXCESS) \
	  $(LAYOUT_TOOL) tests/cases/hold_area.tcl 2>&1 | tee $@.log

$(CASES_DIR)/hold_area.check: $(CASES_DIR)/hold_area.odb
	@echo "== hold cell check of the hold area copy, must fail"
	$(call must_fail,DB_IN=$< $(CASES_HOLD_CHECK),hold_cells: hold cells take more than $(HOLD_AREA_LIMIT)% of the cell area)

# One chain of the placed stage cut short, from the chain list of the real database
$(CASES_DIR)/chain_length.odb: $(CASES_DIR)/5_place.check
	@echo "== chain length copy of 5_place"
	DB_IN=$(LAYOUT_DIR)/5_place.odb DB_OUT=$@ SCAN_CHAIN_FILE=$(CASES_DIR)/5_place.chains \
	  CASE_CHAIN=$(CASE_CHAIN) CASE_POSITION=$(CASE_POSITION) CASE_SKIP=$(CASE_SKIP) \
	  $(LAYOUT_TOOL) tests/cases/chain_length.tcl 2>&1 | tee $@.log

$(CASES_DIR)/chain_length.check: $(CASES_DIR)/chain_length.odb
	@echo "== floorplan check of the chain length copy, must fail"
	$(call must_fail,DB_IN=$< SCAN_CHAIN_FILE=$(CASES_DIR)/chain_length.chains $(CASES_FLOORPLAN_CHECK),^check_floorplan: FAIL chains: .*chain lengths [0-9]* to [0-9]* differ by more than 2%)

# Two pins of the placed stage swapped
$(CASES_DIR)/pin_swap.odb: $(CASES_DIR)/inputs.sha
	@echo "== pin swap copy of 5_place"
	DB_IN=$(LAYOUT_DIR)/5_place.odb DB_OUT=$@ CASE_PINS="$(CASE_PINS)" $(LAYOUT_TOOL) tests/cases/pin_swap.tcl 2>&1 | tee $@.log

$(CASES_DIR)/pin_swap.check: $(CASES_DIR)/pin_swap.odb
	@echo "== floorplan check of the pin swap copy, must fail"
	$(call must_fail,DB_IN=$< SCAN_CHAIN_FILE=$(CASES_DIR)/pin_swap.chains $(CASES_FLOORPLAN_CHECK),^check_floorplan: FAIL pins: .*west edge out of order)

# Record the result lines once every check has passed or failed as it must
CASES_RESULTS = $(foreach name,5_place 8_final utilization hold_area chain_length pin_swap,$(CASES_DIR)/$(name).check)
$(CASES_DIR)/check_cases.pass: $(CASES_RESULTS)
	@rm -f $@
	@{ for result in $^; do echo "$$(basename $$result .check):"; sed 's/^/  /' $$result; done; \
	  echo "check-cases: passed on 5_place and 8_final, failed as required on the utilization, hold area, chain length and pin swap copies"; } > $@.new
	@mv $@.new $@
	@cat $@
