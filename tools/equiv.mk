# Equivalence of the placed netlist with the RTL

EQUIV_TOOL = eqcheck
EQUIV_DIR = $(BUILD)/equiv
EQUIV_STAGE = 4_global_place
EQUIV_ADDED_OUTPUTS = scan_out
EQUIV_CONSTANTS = scan_en:0
EQUIV_CLOCKS = clk aclk tck
EQUIV_BUDGET = 600
EQUIV_NETLIST = $(EQUIV_DIR)/in/$(DESIGN)_functional.v
EQUIV_REFERENCE = $(EQUIV_DIR)/in/reference.v

.PHONY: equiv
equiv: $(EQUIV_DIR)/equiv.log

# Run the check after the flow in CI
CI_STEPS += equiv

$(EQUIV_DIR)/reference.sha: FORCE
	$(call hash_inputs,$(RTL_FILES) $(RTL_SOURCES) $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB),DESIGN EQUIV_ADDED_OUTPUTS)

# Write the RTL of the file list as a flat reference, with its own parameters as synthesis
# reads it, and without the added outputs
$(EQUIV_REFERENCE): $(EQUIV_DIR)/reference.sha
	@echo "== equivalence reference"
	@mkdir -p $(@D)
	gatesyn ref --top $(DESIGN) --lib $(STDCELL_SLOW_LIB) --lib $(SRAM_SLOW_LIB) \
	  $(foreach port,$(EQUIV_ADDED_OUTPUTS),--remove-port $(port)) --findings $@.findings \
	  -o $@ $(RTL_SOURCES) 2>&1 | tee $(EQUIV_DIR)/reference.log

# Write the netlist of the last CI stage, and a copy without the added outputs
$(EQUIV_NETLIST): $(LAYOUT_DIR)/$(EQUIV_STAGE).odb tools/equiv_netlist.tcl
	@echo "== netlist of $(EQUIV_STAGE)"
	@mkdir -p $(@D)
	DB_IN=$< NETLIST_OUT=$(EQUIV_DIR)/in/$(DESIGN).v FUNCTIONAL_OUT=$@ REMOVED_PORTS="$(EQUIV_ADDED_OUTPUTS)" \
	  $(LAYOUT_TOOL) tools/equiv_netlist.tcl 2>&1 | tee $(EQUIV_DIR)/netlist.log

# Compare from any power-up of the netlist, with registers free
# Registers are not paired one to one. The kit's only flops with an asynchronous set are scan
# cells, so each register that resets to 1 holds its complement, and the checker takes a
# complement only where every clear comes from one input or synchronizer, which the test mode
# reset bypass is not. Three unrelated clocks need control_rule off.
$(EQUIV_DIR)/job.yaml: $(EQUIV_REFERENCE) $(EQUIV_NETLIST) tools/equiv_job.sh tools/equiv.mk
	@echo "== equivalence job"
	EQUIV_TOP=$(DESIGN) EQUIV_LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)" EQUIV_CLOCKS="$(EQUIV_CLOCKS)" \
	  EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" EQUIV_THREADS=$(THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) \
	  tools/equiv_job.sh $(EQUIV_DIR) $(patsubst $(EQUIV_DIR)/%,%,$(EQUIV_REFERENCE) $(EQUIV_NETLIST)) > $@.new
	mv -f $@.new $@

# Prove the netlist equal to the reference, passing on exit 0 of the checker alone
# The checker refuses a path through a link, so it runs in the real folder.
$(EQUIV_DIR)/equiv.log: $(EQUIV_DIR)/job.yaml
	@echo "== equivalence of $(EQUIV_STAGE) with the RTL"
	cd "$$(realpath -e $(EQUIV_DIR))" && rm -f report.json && $(EQUIV_TOOL) --config job.yaml 2>&1 | tee run.log
	grep -q 'Verdict: EQUIVALENT (exit 0)' $(EQUIV_DIR)/run.log
	cp $(EQUIV_DIR)/run.log $@
