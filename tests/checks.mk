# Scan shift and reset checks

# Sources of the checks, which a run on another layout names for itself
SOURCE_ROOT ?= .
TB_DIR ?= $(SOURCE_ROOT)/tb
MODEL_DIR ?= $(SOURCE_ROOT)/model
DESIGN_JSON ?= $(SOURCE_ROOT)/design.json
MODE_SDC_DIR ?= constraints
LAYOUT_CHAINS ?= $(LAYOUT_DIR)/5_place.chains

# Output folders; the hand-off sits beside the checks, so that runs on two layouts share neither
CHECKS_DIR ?= $(BUILD)/checks
HANDOFF_DIR ?= $(patsubst %/,%,$(dir $(CHECKS_DIR)))/handoff

CELL_MODELS = $(PDK_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(PDK_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
# The macro model, after the package through which a bench plants its faults, where the bench has one
SRAM_MODEL = $(wildcard $(TB_DIR)/tsf_macro_pkg.sv) $(TB_DIR)/sram_2p_256x32_model.sv
BENCH_FILES = $(MODEL_DIR)/tsf_model_pkg.sv $(TB_DIR)/tsf_tb_if.sv $(TB_DIR)/tsf_tb_pkg.sv $(TB_DIR)/tsf_slice_tb.sv
BENCH_HEADERS = $(wildcard $(TB_DIR)/*.svh)
BENCH_INCLUDES = -I$(abspath $(TB_DIR)) -I$(abspath $(MODEL_DIR))

.PHONY: scan-shift reset-x ir-workloads netlist-bench checks
checks: scan-shift reset-x netlist-bench ir-workloads check-cases timed-checks handoff-checks pins-check reset-phase

# Shift through every chain of the routed netlist
SCAN_SHIFT_DIR = $(CHECKS_DIR)/scan
SCAN_SHIFT_NETLIST ?= $(LAYOUT_DIR)/6_final.v
SCAN_SHIFT_CHAINS ?= $(LAYOUT_CHAINS)
SCAN_SHIFT_SKEWS = 0 5 -5

scan-shift: $(SCAN_SHIFT_DIR)/scan_shift.pass

$(SCAN_SHIFT_DIR)/real.f: $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_CHAINS) tests/scan/scan_shift.py tests/scan/scan_shift_tb.sv $(SRAM_MODEL)
	@echo "== scan shift inputs"
	python3 tests/scan/scan_shift.py --chains $(SCAN_SHIFT_CHAINS) --netlist $(SCAN_SHIFT_NETLIST) --out $(SCAN_SHIFT_DIR) \
	  --models $(CELL_MODELS) $(SRAM_MODEL) --testbench tests/scan/scan_shift_tb.sv

# Pass the routed netlist at every skew, and see that a cut chain and a copy without lockup latches fail
$(SCAN_SHIFT_DIR)/scan_shift.pass: $(SCAN_SHIFT_DIR)/real.f
	@rm -f $@
	@for skew in $(SCAN_SHIFT_SKEWS); do \
	  echo "== scan shift, routed netlist, aclk and tck $$skew ns after clk"; \
	  $(SCAN_SHIFT_SIM) $(SCAN_SHIFT_DIR)/real.f +skew_ns=$$skew 2>&1 | tee $(SCAN_SHIFT_DIR)/real_$$skew.log; \
	done
	@echo "== scan shift, one scan connection cut, must fail"
	@if $(SCAN_SHIFT_SIM) $(SCAN_SHIFT_DIR)/broken.f +skew_ns=0 > $(SCAN_SHIFT_DIR)/broken_0.log 2>&1; then \
	  echo "SCAN FAIL: the cut chain passed"; exit 1; fi
	@grep "^SCAN FAIL" $(SCAN_SHIFT_DIR)/broken_0.log
	@echo "== scan shift, lockup latches replaced by connections, aclk and tck 5 ns after clk, must fail"
	@if $(SCAN_SHIFT_SIM) $(SCAN_SHIFT_DIR)/no_lockup.f +skew_ns=5 > $(SCAN_SHIFT_DIR)/no_lockup_5.log 2>&1; then \
	  echo "SCAN FAIL: the chains without lockup latches passed"; exit 1; fi
	@grep "^SCAN FAIL" $(SCAN_SHIFT_DIR)/no_lockup_5.log
	@echo "scan shift passed on the routed netlist, and failed on both broken copies" | tee $@

# Reset from an unknown start, in the RTL and the routed netlist
RESET_X_DIR = $(CHECKS_DIR)/reset_x
RESET_X_NETLIST ?= $(LAYOUT_DIR)/6_final.v

reset-x: $(RESET_X_DIR)/reset_x.pass

$(RESET_X_DIR)/rtl.f: $(RTL_FILES) $(RTL_SOURCES) $(RESET_X_NETLIST) tests/reset_x/reset_x.py tests/reset_x/reset_x_tb.sv $(SRAM_MODEL)
	@echo "== reset inputs"
	python3 tests/reset_x/reset_x.py --rtl $(RTL_FILES) --netlist $(RESET_X_NETLIST) --out $(RESET_X_DIR) \
	  --models $(CELL_MODELS) $(SRAM_MODEL) --testbench tests/reset_x/reset_x_tb.sv

# Pass the RTL and the netlist, and see that the RTL without one reset fails
$(RESET_X_DIR)/reset_x.pass: $(RESET_X_DIR)/rtl.f
	@rm -f $@
	@for design in rtl netlist; do \
	  echo "== reset, $$design"; \
	  $(RESET_X_SIM) $(RESET_X_DIR)/$$design.f 2>&1 | tee $(RESET_X_DIR)/$$design.log; \
	done
	@echo "== reset, RTL without the reset of axi_bvalid, must fail"
	@if $(RESET_X_SIM) $(RESET_X_DIR)/bad.f > $(RESET_X_DIR)/bad.log 2>&1; then \
	  echo "RESET X FAIL: the RTL without a reset passed"; exit 1; fi
	@grep "^reset_x: .* at \|^RESET X FAIL" $(RESET_X_DIR)/bad.log
	@echo "reset check passed on the RTL and the routed netlist, and failed on the bad copy" | tee $@

# Power and IR drop of the three workloads on the final netlist
# Each bench workload runs once to print its window, and again to dump that window.
POWER_DIR = $(CHECKS_DIR)/power
POWER_NETLIST ?= $(LAYOUT_DIR)/6_final.v
POWER_BENCH = $(BENCH_FILES) tests/power/power_window.sv
POWER_WORKLOADS = traffic bist shift
POWER_RUN_traffic = +test=workload +seed=1
POWER_RUN_bist = +test=bist +seed=9
POWER_MODE_traffic = func
POWER_MODE_bist = bist
POWER_MODE_shift = shift
POWER_SCOPE_traffic = tsf_slice_tb/dut
POWER_SCOPE_bist = tsf_slice_tb/dut
POWER_SCOPE_shift = scan_shift_tb/dut

ir-workloads: $(POWER_DIR)/ir.rpt $(POWER_DIR)/grid_cut.check $(POWER_DIR)/over_limit.check

$(POWER_DIR)/bench.f: $(POWER_NETLIST) $(SRAM_MODEL) $(POWER_BENCH) $(BENCH_HEADERS)
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $(CELL_MODELS) $(SRAM_MODEL) $(POWER_NETLIST) $(POWER_BENCH)) $(BENCH_INCLUDES) > $@

$(POWER_DIR)/%.window: $(POWER_DIR)/bench.f
	@echo "== $* workload on the final netlist"
	$(POWER_SIM) $< $(POWER_RUN_$*) 2>&1 | tee $(POWER_DIR)/$*.log
	grep -q "^BENCH PASS" $(POWER_DIR)/$*.log
	from=$$(awk '$$1 == "FIGURE" && $$2 == "$*_from_ns" {print $$3}' $(POWER_DIR)/$*.log); \
	  to=$$(awk '$$1 == "FIGURE" && $$2 == "$*_to_ns" {print $$3}' $(POWER_DIR)/$*.log); \
	  test -n "$$from" -a -n "$$to" || { echo "ir: no $*_from_ns and $*_to_ns figures"; exit 1; }; \
	  echo "$$from $$to" > $@

$(POWER_DIR)/%.vcd: $(POWER_DIR)/%.window
	@echo "== $* workload, dump of its window"
	read from to < $<; \
	  $(POWER_SIM) $(POWER_DIR)/bench.f $(POWER_RUN_$*) +power_vcd=$(abspath $@) +power_from_ns=$$from +power_to_ns=$$to \
	  2>&1 | tee $(POWER_DIR)/$*_dump.log
	grep -q "^power_window: .* holds" $(POWER_DIR)/$*_dump.log

# Shift random bits through every chain, and dump the cycles after the chains are full
$(POWER_DIR)/shift.vcd: $(SCAN_SHIFT_DIR)/real.f
	@echo "== scan shift workload on the final netlist"
	@mkdir -p $(@D)
	$(SCAN_SHIFT_SIM) $< +power_cycles=$(POWER_SHIFT_CYCLES) +seed=1 +power_vcd=$(abspath $@) 2>&1 | tee $(POWER_DIR)/shift_dump.log
	grep -q "^SCAN PASS" $(POWER_DIR)/shift_dump.log

$(POWER_DIR)/%.ir: $(POWER_DIR)/%.vcd $(LAYOUT_DIR)/8_final.odb $(LAYOUT_DIR)/6_final.typ.spef flow/power_ir.tcl flow/lef_resistance.tcl flow/load.tcl
	@echo "== $* workload, power and IR drop"
	DB_IN=$(LAYOUT_DIR)/8_final.odb SPEF_IN=$(LAYOUT_DIR)/6_final.typ.spef FLOW_SDC=$(MODE_SDC_DIR)/$(POWER_MODE_$*).sdc \
	  CORNERS=typ CLOCK_TREE_BUILT=1 VCD_IN=$< VCD_SCOPE=$(POWER_SCOPE_$*) TAP_FILE=$(LAYOUT_DIR)/taps.txt \
	  WORKLOAD=$* REPORT_OUT=$@ $(LAYOUT_TOOL) flow/power_ir.tcl 2>&1 | tee $@.log

# Name the peak, and hold every rail to the limit at the scaled power
$(POWER_DIR)/ir.rpt: $(foreach workload,$(POWER_WORKLOADS),$(POWER_DIR)/$(workload).ir) tests/power/ir_summary.py
	python3 tests/power/ir_summary.py $(filter %.ir,$^) --scale $(POWER_SCALE) --limit-pct $(IR_LIMIT_PCT) \
	  --signoff-workload $(POWER_SIGNOFF_WORKLOAD) --out $@

# Every bench run on the final netlist, the BIST and TAP runs among them
NETLIST_BENCH_DIR = $(CHECKS_DIR)/netlist_bench

netlist-bench: $(NETLIST_BENCH_DIR)/bench.pass $(NETLIST_BENCH_DIR)/stuck_cell.check

$(NETLIST_BENCH_DIR)/bench.pass: $(POWER_DIR)/bench.f $(DESIGN_JSON)
	@mkdir -p $(@D)
	@rm -f $@
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $(@D)/runs.txt
	@while read -r run; do \
	  name=$$(echo "$$run" | sed -n 's/.*+test=\([a-z_]*\).*/\1/p'); \
	  echo "== bench run $$name on the final netlist"; \
	  $(POWER_SIM) $< $$run > $(@D)/$$name.log 2>&1 || { tail -5 $(@D)/$$name.log; exit 1; }; \
	  grep -q "^BENCH PASS" $(@D)/$$name.log || { tail -5 $(@D)/$$name.log; echo "netlist bench: $$name failed"; exit 1; }; \
	  echo "$$name: $$(grep -c '' $(@D)/$$name.log) lines, BENCH PASS" >> $@.new; \
	done < $(@D)/runs.txt
	@mv $@.new $@
	@cat $@

# See a run fail with a stuck cell in macro 4, which the BIST run does not expect
$(NETLIST_BENCH_DIR)/stuck_cell.check: $(POWER_DIR)/bench.f
	@echo "== bench run bist on the final netlist with a stuck cell in macro 4, must fail"
	@mkdir -p $(@D)
	$(POWER_SIM) $< +test=bist +seed=9 +sram_fault=macro[4] +sram_fault_addr=17 > $@.log 2>&1
	@if grep -q "^BENCH PASS" $@.log; then echo "netlist bench: the run passed with a stuck cell"; exit 1; fi
	@grep "^BENCH FAIL" $@.log > /dev/null
	@{ grep "^ERROR" $@.log | head -2; grep "^BENCH FAIL" $@.log; } | tee $@

# See the IR check fail on a grid cut from the macros and on a rail over the limit
$(POWER_DIR)/grid_cut.odb: $(LAYOUT_DIR)/8_final.odb tests/cases/grid_cut.tcl
	@echo "== copy of 8_final without the VDD straps over the macros"
	DB_IN=$< DB_OUT=$@ CASE_NET=VDD $(LAYOUT_TOOL) tests/cases/grid_cut.tcl 2>&1 | tee $@.log

$(POWER_DIR)/grid_cut.check: $(POWER_DIR)/grid_cut.odb $(POWER_DIR)/traffic.vcd flow/power_ir.tcl
	@echo "== power and IR drop of the cut grid, must fail"
	$(call must_fail,DB_IN=$< SPEF_IN=$(LAYOUT_DIR)/6_final.typ.spef FLOW_SDC=$(MODE_SDC_DIR)/func.sdc CORNERS=typ CLOCK_TREE_BUILT=1 \
	  VCD_IN=$(POWER_DIR)/traffic.vcd VCD_SCOPE=$(POWER_SCOPE_traffic) TAP_FILE=$(LAYOUT_DIR)/taps.txt WORKLOAD=grid_cut \
	  REPORT_OUT=$(POWER_DIR)/grid_cut.ir $(LAYOUT_TOOL) flow/power_ir.tcl,power_ir: the solution of VDD is not clean)

$(POWER_DIR)/over_limit.check: $(POWER_DIR)/ir.rpt tests/cases/ir_over_limit.ir
	@echo "== IR summary with a rail over the limit, must fail"
	$(call must_fail,python3 tests/power/ir_summary.py tests/cases/ir_over_limit.ir $(POWER_DIR)/bist.ir $(POWER_DIR)/shift.ir \
	  --scale $(POWER_SCALE) --limit-pct $(IR_LIMIT_PCT) --signoff-workload $(POWER_SIGNOFF_WORKLOAD) --out $(POWER_DIR)/over_limit.rpt,VSS drops 2.104% at 1.25 times its power)

include tests/cases/cases.mk
include tools/checks.mk

include tests/timed/timed.mk
