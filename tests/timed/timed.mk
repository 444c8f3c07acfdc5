# Timed runs of the routed netlist

TIMED_DIR = $(CHECKS_DIR)/timed
TIMED_CORNERS = slow fast
TIMED_THREADS = 4
TIMED_NETLIST = $(LAYOUT_DIR)/6_final.v
TIMED_CHAINS = $(LAYOUT_DIR)/5_place.chains
TIMED_LAYOUT = $(LAYOUT_DIR)/8_final.odb $(foreach corner,$(TIMED_CORNERS),$(LAYOUT_DIR)/6_final.$(corner).spef) \
    $(TIMED_NETLIST) $(TIMED_CHAINS)
TIMED_SDF = $(foreach corner,$(TIMED_CORNERS),$(LAYOUT_DIR)/6_final_$(corner).sdf)
TIMED_JUDGE = python3 tests/timed/judge_run.py

.PHONY: timed-sdf timed-bench scan-capture timed-scan-shift timed-checks
timed-checks: timed-bench scan-capture timed-scan-shift
	@cat $(TIMED_DIR)/bench.pass $(SCAN_CAPTURE_DIR)/scan_capture.pass $(TIMED_DIR)/scan_shift.pass

# Take the layout as it stands, so that no flow stage is started from here
# The chain description comes from the placement check, which may not have run yet.
$(TIMED_DIR)/layout.sha: $(TIMED_CHAINS) FORCE
	@for file in $(TIMED_LAYOUT); do \
	  [ -f $$file ] || { echo "TIMED FAIL: $$file is missing, build the layout first"; exit 1; }; \
	done
	$(call hash_inputs,$(TIMED_LAYOUT),)

# SDF of each corner, one corner a session
timed-sdf: $(TIMED_SDF)

$(LAYOUT_DIR)/6_final_%.sdf: $(TIMED_DIR)/layout.sha flow/sdf.tcl flow/load.tcl
	@echo "== $* SDF"
	DB_IN=$(LAYOUT_DIR)/8_final.odb SPEF_IN=$(LAYOUT_DIR)/6_final.%CORNER%.spef SDF_OUT=$@ FLOW_SDC=constraints/func.sdc \
	  CORNERS=$* CLOCK_TREE_BUILT=1 THREADS=$(TIMED_THREADS) $(LAYOUT_TOOL) flow/sdf.tcl 2>&1 | tee $(TIMED_DIR)/sdf_$*.log
	@grep -q "^sdf: $* corner written" $(TIMED_DIR)/sdf_$*.log

# Run one test and corner, and judge its log and violation report
# $(1) name of the run, $(2) corner, $(3) simulator command and file list, $(4) scope of the netlist, $(5) pass line,
# $(6) other arguments
define timed_run
	@echo "== $(1), $(2) corner"
	@rm -f $@
	@start=$$SECONDS; \
	  $(3) $(call timed_sdf,$(4),$(2),$(LAYOUT_DIR)/6_final_$(2).sdf) $(call timed_report,$(@D)/$(1)_$(2).tchk) $(6) \
	    > $(@D)/$(1)_$(2).log 2>&1 || true; \
	  $(TIMED_JUDGE) --name "$(1) $(2)" --log $(@D)/$(1)_$(2).log --pass-line '$(5)' --report $(@D)/$(1)_$(2).tchk \
	    $(TIMED_LOG_FORMAT) --seconds $$((SECONDS - start)) --out $@
endef

# BIST, TAP and TAP reset runs of the bench, at both corners
TIMED_BENCH_DIR = $(TIMED_DIR)/bench
TIMED_BENCH_TESTS = bist bist_fault tap reset_tap
TIMED_BENCH_FILES = model/tsf_model_pkg.sv tb/tsf_tb_if.sv tb/tsf_tb_pkg.sv tb/tsf_slice_tb.sv
TIMED_BENCH_RESULTS = $(foreach test,$(TIMED_BENCH_TESTS),$(foreach corner,$(TIMED_CORNERS),$(TIMED_BENCH_DIR)/$(test)_$(corner).result))

timed-bench: $(TIMED_DIR)/bench.pass

# Watch the scan inputs that lockup latches drive, whose checks the cell models make with scan enable low too
$(TIMED_BENCH_DIR)/scan_input_monitor.sv: $(TIMED_DIR)/layout.sha tests/timed/scan_input_monitor.py
	@mkdir -p $(@D)
	python3 tests/timed/scan_input_monitor.py --chains $(TIMED_CHAINS) --scope tsf_slice_tb.dut --out $@

$(TIMED_BENCH_DIR)/bench.f: $(TIMED_DIR)/layout.sha $(SRAM_MODEL) $(TIMED_BENCH_FILES) $(wildcard tb/*.svh) design.json \
    $(TIMED_BENCH_DIR)/scan_input_monitor.sv
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $(CELL_MODELS) $(SRAM_MODEL) $(TIMED_NETLIST) $(TIMED_BENCH_FILES) \
	  $(TIMED_BENCH_DIR)/scan_input_monitor.sv) -I$(abspath tb) -I$(abspath model) > $@
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(@D)/runs.txt

# Take each run's plusargs from the design's bench list; a result is named by test and corner
timed_corner = $(lastword $(subst _, ,$(1)))
timed_test = $(patsubst %_$(call timed_corner,$(1)),%,$(1))

$(TIMED_BENCH_DIR)/%.result: $(TIMED_BENCH_DIR)/bench.f $(TIMED_SDF) tests/timed/judge_run.py
	@grep -q -- "+test=$(call timed_test,$*) " $(@D)/runs.txt || \
	  { echo "TIMED FAIL: no run $(call timed_test,$*) in design.json"; exit 1; }
	$(call timed_run,$(call timed_test,$*),$(call timed_corner,$*),$(TIMED_BENCH_SIM) $<,tsf_slice_tb.dut,^BENCH PASS,\
	  +timed $$(grep -- "+test=$(call timed_test,$*) " $(@D)/runs.txt))

# See a run fail when the bench drives the timed netlist as if it had no delays
# The broken bus may leave the bench waiting for a response, so its watchdog ends the run after 200 us,
# four times the length of a passing BIST run.
UNTIMED_DRIVE_WATCHDOG_NS = 200000
$(TIMED_BENCH_DIR)/untimed_drive.check: $(TIMED_BENCH_DIR)/bench.f $(LAYOUT_DIR)/6_final_slow.sdf tests/timed/judge_run.py
	@echo "== bist, slow corner, driven without the timed option, must fail"
	@$(TIMED_BENCH_SIM) $< $(call timed_sdf,tsf_slice_tb.dut,slow,$(LAYOUT_DIR)/6_final_slow.sdf) \
	  $(call timed_report,$(@D)/untimed_drive.tchk) +test=bist +seed=9 +watchdog_ns=$(UNTIMED_DRIVE_WATCHDOG_NS) > $(@D)/untimed_drive.log 2>&1 || true
	@if $(TIMED_JUDGE) --name "bist slow, untimed drive" --log $(@D)/untimed_drive.log --pass-line '^BENCH PASS' \
	  --report $(@D)/untimed_drive.tchk $(TIMED_LOG_FORMAT) --out $(@D)/untimed_drive.result > $@.log; then \
	  echo "TIMED FAIL: the run driven without the timed option passed"; exit 1; fi
	@head -n 4 $@.log | tee $@

$(TIMED_DIR)/bench.pass: $(TIMED_BENCH_RESULTS) $(TIMED_BENCH_DIR)/untimed_drive.check
	@head -q -n 1 $(TIMED_BENCH_RESULTS) > $@.new
	@echo "must fail: $$(head -n 1 $(TIMED_BENCH_DIR)/untimed_drive.check)" >> $@.new
	@mv $@.new $@

# Scan capture: load random bits, one capture pulse, unload, against a reference copy loaded by deposit
SCAN_CAPTURE_DIR = $(TIMED_DIR)/scan_capture
SCAN_CAPTURE_SEED = 1
SCAN_CAPTURE_RESULTS = $(SCAN_CAPTURE_DIR)/scan_capture_untimed.result \
    $(foreach corner,$(TIMED_CORNERS),$(SCAN_CAPTURE_DIR)/scan_capture_$(corner).result) \
    $(foreach corner,$(TIMED_CORNERS),$(SCAN_CAPTURE_DIR)/scan_capture_open_$(corner).result)

scan-capture: $(SCAN_CAPTURE_DIR)/scan_capture.pass

$(SCAN_CAPTURE_DIR)/real.f: $(TIMED_DIR)/layout.sha tests/scan/scan_capture.py tests/scan/scan_shift.py \
    tests/scan/scan_capture_tb.sv $(SRAM_MODEL)
	@echo "== scan capture inputs"
	python3 tests/scan/scan_capture.py --chains $(TIMED_CHAINS) --netlist $(TIMED_NETLIST) --out $(@D) \
	  --models $(CELL_MODELS) $(SRAM_MODEL) --testbench tests/scan/scan_capture_tb.sv

$(SCAN_CAPTURE_DIR)/scan_capture_untimed.result: $(SCAN_CAPTURE_DIR)/real.f tests/timed/judge_run.py
	@echo "== scan_capture, without delays"
	@rm -f $@
	@start=$$SECONDS; \
	  $(UNTIMED_CAPTURE_SIM) $< +seed=$(SCAN_CAPTURE_SEED) > $(@D)/scan_capture_untimed.log 2>&1 || true; \
	  $(TIMED_JUDGE) --name "scan_capture untimed" --log $(@D)/scan_capture_untimed.log --pass-line '^SCAN PASS' \
	    --seconds $$((SECONDS - start)) --out $@

$(SCAN_CAPTURE_DIR)/scan_capture_%.result: $(SCAN_CAPTURE_DIR)/real.f $(LAYOUT_DIR)/6_final_%.sdf tests/timed/judge_run.py
	$(call timed_run,scan_capture,$*,$(SCAN_CAPTURE_SIM) $<,scan_capture_tb.dut,^SCAN PASS,+seed=$(SCAN_CAPTURE_SEED))

# Capture again with SCAN_CTRL 11: every clock gate open and the memories idle
$(SCAN_CAPTURE_DIR)/scan_capture_open_%.result: $(SCAN_CAPTURE_DIR)/real.f $(LAYOUT_DIR)/6_final_%.sdf tests/timed/judge_run.py
	$(call timed_run,scan_capture_open,$*,$(SCAN_CAPTURE_SIM) $<,scan_capture_tb.dut,^SCAN PASS,\
	  +seed=$(SCAN_CAPTURE_SEED) +scan_ctrl=11)

# See the check fail on a copy with one clock gate's test enable tied low, which breaks the load behind it
$(SCAN_CAPTURE_DIR)/tied_gate.check: $(SCAN_CAPTURE_DIR)/real.f
	@echo "== scan capture, one clock gate's test enable tied low, without delays, must fail"
	@if $(UNTIMED_CAPTURE_SIM) $(@D)/tied_gate.f +seed=$(SCAN_CAPTURE_SEED) > $(@D)/tied_gate.log 2>&1; then \
	  echo "SCAN FAIL: the copy with a tied gate passed"; exit 1; fi
	@grep -q "^SCAN FAIL" $(@D)/tied_gate.log || { tail -n 5 $(@D)/tied_gate.log; exit 1; }
	@{ grep "^scan capture: chain" $(@D)/tied_gate.log | head -n 2; grep "^SCAN FAIL" $(@D)/tied_gate.log; } | tee $@

$(SCAN_CAPTURE_DIR)/scan_capture.pass: $(SCAN_CAPTURE_RESULTS) $(SCAN_CAPTURE_DIR)/tied_gate.check
	@head -q -n 1 $(SCAN_CAPTURE_RESULTS) > $@.new
	@echo "must fail: tied gate, $$(tail -n 1 $(SCAN_CAPTURE_DIR)/tied_gate.check)" >> $@.new
	@mv $@.new $@

# Scan shift through every chain with the clock trees' real skew
TIMED_SHIFT_DIR = $(TIMED_DIR)/scan_shift
TIMED_SHIFT_RESULTS = $(foreach corner,$(TIMED_CORNERS),$(TIMED_SHIFT_DIR)/scan_shift_$(corner).result)

timed-scan-shift: $(TIMED_DIR)/scan_shift.pass

$(TIMED_SHIFT_DIR)/real.f: $(TIMED_DIR)/layout.sha tests/scan/scan_shift.py tests/scan/scan_shift_tb.sv $(SRAM_MODEL)
	@echo "== scan shift inputs"
	python3 tests/scan/scan_shift.py --chains $(TIMED_CHAINS) --netlist $(TIMED_NETLIST) --out $(@D) \
	  --models $(CELL_MODELS) $(SRAM_MODEL) --testbench tests/scan/scan_shift_tb.sv

$(TIMED_SHIFT_DIR)/scan_shift_%.result: $(TIMED_SHIFT_DIR)/real.f $(LAYOUT_DIR)/6_final_%.sdf tests/timed/judge_run.py
	$(call timed_run,scan_shift,$*,$(TIMED_SHIFT_SIM) $<,scan_shift_tb.dut,^SCAN PASS,+skew_ns=0)

# See the shift fail at each corner on the copy without lockup latches, with the clocks in phase at the pins
# The trees alone then skew the clocks: tck reaches its registers 1.6 ns before clk at the slow corner.
TIMED_NO_LOCKUP_CHECKS = $(foreach corner,$(TIMED_CORNERS),$(TIMED_SHIFT_DIR)/no_lockup_$(corner).check)

$(TIMED_SHIFT_DIR)/no_lockup_%.sdf: $(LAYOUT_DIR)/6_final_%.sdf $(TIMED_DIR)/layout.sha tests/timed/sdf_without_lockups.py
	python3 tests/timed/sdf_without_lockups.py --chains $(TIMED_CHAINS) --sdf $< --out $@

$(TIMED_SHIFT_DIR)/no_lockup_%.check: $(TIMED_SHIFT_DIR)/real.f $(TIMED_SHIFT_DIR)/no_lockup_%.sdf tests/timed/judge_run.py
	@echo "== scan shift without lockup latches, $* corner, must fail"
	@rm -f $@
	@$(TIMED_SHIFT_SIM) $(@D)/no_lockup.f $(call timed_sdf,scan_shift_tb.dut,$*,$(@D)/no_lockup_$*.sdf) \
	  $(call timed_report,$(@D)/no_lockup_$*.tchk) +skew_ns=0 > $(@D)/no_lockup_$*.log 2>&1 || true
	@if $(TIMED_JUDGE) --name "scan_shift $*, no lockup latches" --log $(@D)/no_lockup_$*.log --pass-line '^SCAN PASS' \
	  --report $(@D)/no_lockup_$*.tchk $(TIMED_LOG_FORMAT) --out $(@D)/no_lockup_$*.result > $@.log; then \
	  echo "TIMED FAIL: the chains without lockup latches passed at the $* corner"; exit 1; fi
	@if grep -q "problem: annotation\|problem: no SDF\|problem: no violation report" $@.log; then \
	  cat $@.log; echo "TIMED FAIL: the copy without lockup latches did not run with its delays"; exit 1; fi
	@grep -q "^SCAN FAIL" $(@D)/no_lockup_$*.log || { tail -n 5 $(@D)/no_lockup_$*.log; exit 1; }
	@{ head -n 1 $@.log; grep "^SCAN FAIL" $(@D)/no_lockup_$*.log; } | tee $@

$(TIMED_DIR)/scan_shift.pass: $(TIMED_SHIFT_RESULTS) $(TIMED_NO_LOCKUP_CHECKS)
	@head -q -n 1 $(TIMED_SHIFT_RESULTS) > $@.new
	@for check in $(TIMED_NO_LOCKUP_CHECKS); do echo "must fail: $$(head -n 1 $$check | cut -d: -f1), $$(tail -n 1 $$check)"; done >> $@.new
	@mv $@.new $@
