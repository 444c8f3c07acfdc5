# Timed runs of the routed netlist

TIMED_DIR = $(CHECKS_DIR)/timed
TIMED_CORNERS = slow fast
TIMED_THREADS = 4
TIMED_NETLIST = $(LAYOUT_DIR)/6_final.v
TIMED_CHAINS = $(LAYOUT_CHAINS)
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
	DB_IN=$(LAYOUT_DIR)/8_final.odb SPEF_IN=$(LAYOUT_DIR)/6_final.%CORNER%.spef SDF_OUT=$@ FLOW_SDC=$(MODE_SDC_DIR)/func.sdc \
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
	    $(TIMED_LOG_FORMAT) --synchronizer-first '$(TIMED_SYNC_FIRST)' $(7) --seconds $$((SECONDS - start)) --out $@
endef

# First stages of the synchronizers, whose checks may fail where an asynchronous input changes
TIMED_SYNC_FIRST = _sync\.stage\[0\]

# BIST, TAP and TAP reset runs of the bench, at both corners
TIMED_BENCH_DIR = $(TIMED_DIR)/bench
TIMED_BENCH_TESTS = bist bist_fault tap reset_tap force_idle
TIMED_BENCH_FILES = $(BENCH_FILES)
TIMED_BENCH_RESULTS = $(foreach test,$(TIMED_BENCH_TESTS),$(foreach corner,$(TIMED_CORNERS),$(TIMED_BENCH_DIR)/$(test)_$(corner).result))

timed-bench: $(TIMED_DIR)/bench.pass

# Watch the scan inputs that lockup latches drive, whose checks the cell models make with scan enable low too
$(TIMED_BENCH_DIR)/scan_input_monitor.sv: $(TIMED_DIR)/layout.sha tests/timed/scan_input_monitor.py
	@mkdir -p $(@D)
	python3 tests/timed/scan_input_monitor.py --chains $(TIMED_CHAINS) --scope tsf_slice_tb.dut --out $@

$(TIMED_BENCH_DIR)/bench.f: $(TIMED_DIR)/layout.sha $(SRAM_MODEL) $(TIMED_BENCH_FILES) $(BENCH_HEADERS) $(DESIGN_JSON) \
    $(TIMED_BENCH_DIR)/scan_input_monitor.sv
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $(CELL_MODELS) $(SRAM_MODEL) $(TIMED_NETLIST) $(TIMED_BENCH_FILES) \
	  $(TIMED_BENCH_DIR)/scan_input_monitor.sv) $(BENCH_INCLUDES) > $@
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $(@D)/runs.txt

# Take each run's plusargs from the design's bench list; a result is named by test and corner
timed_corner = $(lastword $(subst _, ,$(1)))
timed_test = $(patsubst %_$(call timed_corner,$(1)),%,$(1))

$(TIMED_BENCH_DIR)/%.result: $(TIMED_BENCH_DIR)/bench.f $(TIMED_SDF) tests/timed/judge_run.py
	@grep -q -- "+test=$(call timed_test,$*) " $(@D)/runs.txt || \
	  { echo "TIMED FAIL: no run $(call timed_test,$*) in $(DESIGN_JSON)"; exit 1; }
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

# See the TAP runs fail at each corner on an SDF copy in which tms reaches the TAP late.
# 30 ns is the 60% of the 50 ns tck period that the 40% input budget leaves to the block, so tms arrives after the
# rising edge that should take it, and the TAP's state register follows the pin one cycle late.
TAP_LATE_PORT = tms
TAP_LATE_DELAY_NS = 30
TAP_LATE_TESTS = tap reset_tap
TAP_LATE_SDF = $(foreach corner,$(TIMED_CORNERS),$(TIMED_BENCH_DIR)/late_$(TAP_LATE_PORT)_$(corner).sdf)
TAP_LATE_CHECKS = $(foreach test,$(TAP_LATE_TESTS),$(foreach corner,$(TIMED_CORNERS),\
    $(TIMED_BENCH_DIR)/late_$(TAP_LATE_PORT)_$(test)_$(corner).check))

$(TAP_LATE_SDF): $(TIMED_BENCH_DIR)/late_$(TAP_LATE_PORT)_%.sdf: $(LAYOUT_DIR)/6_final_%.sdf $(TIMED_DIR)/layout.sha \
    tests/timed/sdf_late_input.py
	@mkdir -p $(@D)
	python3 tests/timed/sdf_late_input.py --sdf $< --port $(TAP_LATE_PORT) --delay-ns $(TAP_LATE_DELAY_NS) --out $@

$(TAP_LATE_CHECKS): $(TIMED_BENCH_DIR)/late_$(TAP_LATE_PORT)_%.check: $(TIMED_BENCH_DIR)/bench.f $(TAP_LATE_SDF) \
    tests/timed/judge_run.py
	@echo "== $(call timed_test,$*), $(call timed_corner,$*) corner, $(TAP_LATE_PORT) $(TAP_LATE_DELAY_NS) ns late, must fail"
	@rm -f $@
	@$(TIMED_BENCH_SIM) $< $(call timed_sdf,tsf_slice_tb.dut,$(call timed_corner,$*),$(@D)/late_$(TAP_LATE_PORT)_$(call timed_corner,$*).sdf) \
	  $(call timed_report,$(@D)/late_$(TAP_LATE_PORT)_$*.tchk) +timed $$(grep -- "+test=$(call timed_test,$*) " $(@D)/runs.txt) \
	  > $(@D)/late_$(TAP_LATE_PORT)_$*.log 2>&1 || true
	@if $(TIMED_JUDGE) --name "$(call timed_test,$*) $(call timed_corner,$*), $(TAP_LATE_PORT) late" \
	  --log $(@D)/late_$(TAP_LATE_PORT)_$*.log --pass-line '^BENCH PASS' --report $(@D)/late_$(TAP_LATE_PORT)_$*.tchk \
	  $(TIMED_LOG_FORMAT) --out $(@D)/late_$(TAP_LATE_PORT)_$*.result > $@.log; then \
	  echo "TIMED FAIL: the $(call timed_test,$*) run with $(TAP_LATE_PORT) late passed at the $(call timed_corner,$*) corner"; exit 1; fi
	@if grep -q "problem: annotation\|problem: no SDF\|problem: no violation report" $@.log; then \
	  cat $@.log; echo "TIMED FAIL: the copy with $(TAP_LATE_PORT) late did not run with its delays"; exit 1; fi
	@grep -q "^BENCH FAIL" $(@D)/late_$(TAP_LATE_PORT)_$*.log || { tail -n 5 $(@D)/late_$(TAP_LATE_PORT)_$*.log; exit 1; }
	@{ head -n 1 $@.log; grep -m 1 "^ERROR" $(@D)/late_$(TAP_LATE_PORT)_$*.log; } | tee $@

$(TIMED_DIR)/bench.pass: $(TIMED_BENCH_RESULTS) $(TIMED_BENCH_DIR)/untimed_drive.check $(TAP_LATE_CHECKS)
	@head -q -n 1 $(TIMED_BENCH_RESULTS) > $@.new
	@echo "must fail: $$(head -n 1 $(TIMED_BENCH_DIR)/untimed_drive.check)" >> $@.new
	@for check in $(TAP_LATE_CHECKS); do echo "must fail: $$(head -n 1 $$check | cut -d: -f1), $$(tail -n 1 $$check)"; done >> $@.new
	@mv $@.new $@

# Scan capture: load random bits, one capture pulse, unload, against a reference copy loaded by deposit.
# The unknown bits of every unload must be exactly the flops that the hand-off's chain description masks.
SCAN_CAPTURE_DIR = $(TIMED_DIR)/scan_capture
SCAN_CAPTURE_SEED = 1
SCAN_DESCRIPTION ?= $(HANDOFF_DIR)/$(DESIGN).scan
SCAN_CAPTURE_RESULTS = $(SCAN_CAPTURE_DIR)/scan_capture_untimed.result \
    $(foreach corner,$(TIMED_CORNERS),$(SCAN_CAPTURE_DIR)/scan_capture_$(corner).result) \
    $(foreach corner,$(TIMED_CORNERS),$(SCAN_CAPTURE_DIR)/scan_capture_open_$(corner).result)

scan-capture: $(SCAN_CAPTURE_DIR)/scan_capture.pass

$(SCAN_CAPTURE_DIR)/real.f: $(TIMED_DIR)/layout.sha $(SCAN_DESCRIPTION) tests/scan/scan_capture.py tests/scan/scan_shift.py \
    tests/scan/scan_capture_tb.sv $(SRAM_MODEL)
	@echo "== scan capture inputs"
	python3 tests/scan/scan_capture.py --chains $(TIMED_CHAINS) --netlist $(TIMED_NETLIST) --description $(SCAN_DESCRIPTION) \
	  --out $(@D) --models $(CELL_MODELS) $(SRAM_MODEL) --testbench tests/scan/scan_capture_tb.sv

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

# See the mask check fail on two copies of the chain description: in one the first masked flop loses its flag,
# in the other the first flop without a flag gains one
SCAN_MASK_CASES = missing extra
SCAN_MASK_FLAG_missing = 1
SCAN_MASK_FLAG_extra = 0
SCAN_MASK_LINE_missing = and not masked
SCAN_MASK_LINE_extra = masked, but unloaded
SCAN_MASK_CHECKS = $(foreach case,$(SCAN_MASK_CASES),$(SCAN_CAPTURE_DIR)/mask_$(case).check)

$(SCAN_CAPTURE_DIR)/mask_%/real.f: $(SCAN_CAPTURE_DIR)/real.f
	@echo "== scan capture inputs, $* mask flag in the chain description"
	@mkdir -p $(@D)
	awk '$$1 == "cell" && $$6 == $(SCAN_MASK_FLAG_$*) && !changed { $$6 = 1 - $$6; changed = 1; \
	  print "changed: " $$0 > "/dev/stderr" } { print }' $(SCAN_DESCRIPTION) > $(@D)/$(DESIGN).scan
	python3 tests/scan/scan_capture.py --chains $(TIMED_CHAINS) --netlist $(TIMED_NETLIST) --description $(@D)/$(DESIGN).scan \
	  --out $(@D) --models $(CELL_MODELS) $(SRAM_MODEL) --testbench tests/scan/scan_capture_tb.sv

$(SCAN_MASK_CHECKS): $(SCAN_CAPTURE_DIR)/mask_%.check: $(SCAN_CAPTURE_DIR)/mask_%/real.f
	@echo "== scan capture, $* mask flag in the chain description, without delays, must fail"
	@if $(UNTIMED_CAPTURE_SIM) $< +seed=$(SCAN_CAPTURE_SEED) > $(@D)/mask_$*.log 2>&1; then \
	  echo "SCAN FAIL: the chain description with the $* mask flag passed"; exit 1; fi
	@grep -q "^SCAN FAIL: mask" $(@D)/mask_$*.log || { tail -n 5 $(@D)/mask_$*.log; exit 1; }
	@grep -q "$(SCAN_MASK_LINE_$*)" $(@D)/mask_$*.log || { grep "^scan capture: chain" $(@D)/mask_$*.log | head -n 5; exit 1; }
	@if grep "differ from the reference" $(@D)/mask_$*.log; then echo "SCAN FAIL: the copy failed on more than its mask"; exit 1; fi
	@{ grep "$(SCAN_MASK_LINE_$*)" $(@D)/mask_$*.log | head -n 2; grep "^SCAN FAIL" $(@D)/mask_$*.log; } | tee $@

$(SCAN_CAPTURE_DIR)/scan_capture.pass: $(SCAN_CAPTURE_RESULTS) $(SCAN_CAPTURE_DIR)/tied_gate.check $(SCAN_MASK_CHECKS)
	@head -q -n 1 $(SCAN_CAPTURE_RESULTS) > $@.new
	@echo "must fail: tied gate, $$(tail -n 1 $(SCAN_CAPTURE_DIR)/tied_gate.check)" >> $@.new
	@for case in $(SCAN_MASK_CASES); do \
	  echo "must fail: mask $$case, $$(grep '^SCAN FAIL: mask' $(SCAN_CAPTURE_DIR)/mask_$$case.check)"; done >> $@.new
	@mv $@.new $@

# Scan shift through every chain with the clock trees' real skew, with the clocks in phase at the pins and with
# aclk and tck TIMED_SHIFT_SKEW ns against clk
TIMED_SHIFT_DIR = $(TIMED_DIR)/scan_shift
TIMED_SHIFT_SKEW = -2
TIMED_SHIFT_RESULTS = $(foreach corner,$(TIMED_CORNERS),$(TIMED_SHIFT_DIR)/scan_shift_$(corner).result \
    $(TIMED_SHIFT_DIR)/scan_shift_skewed_$(corner).result)

timed-scan-shift: $(TIMED_DIR)/scan_shift.pass

$(TIMED_SHIFT_DIR)/real.f: $(TIMED_DIR)/layout.sha tests/scan/scan_shift.py tests/scan/scan_shift_tb.sv $(SRAM_MODEL)
	@echo "== scan shift inputs"
	python3 tests/scan/scan_shift.py --chains $(TIMED_CHAINS) --netlist $(TIMED_NETLIST) --out $(@D) \
	  --models $(CELL_MODELS) $(SRAM_MODEL) --testbench tests/scan/scan_shift_tb.sv

# The shift runs hold scan enable high throughout, so a check of a scan flop's D pin has no meaning there; the
# judge tells that pin's checks by their limits in the corner's SDF
timed_shift_judge = --scan-enable-high-sdf $(LAYOUT_DIR)/6_final_$(1).sdf --sdf-values $(TIMED_SDF_VALUES_$(1)) \
  --sdf-scope scan_shift_tb.dut

$(TIMED_SHIFT_DIR)/scan_shift_skewed_%.result: $(TIMED_SHIFT_DIR)/real.f $(LAYOUT_DIR)/6_final_%.sdf tests/timed/judge_run.py
	$(call timed_run,scan_shift_skewed,$*,$(TIMED_SHIFT_SIM) $<,scan_shift_tb.dut,^SCAN PASS,+skew_ns=$(TIMED_SHIFT_SKEW),$(call timed_shift_judge,$*))

$(TIMED_SHIFT_DIR)/scan_shift_%.result: $(TIMED_SHIFT_DIR)/real.f $(LAYOUT_DIR)/6_final_%.sdf tests/timed/judge_run.py
	$(call timed_run,scan_shift,$*,$(TIMED_SHIFT_SIM) $<,scan_shift_tb.dut,^SCAN PASS,+skew_ns=0,$(call timed_shift_judge,$*))

# See the judge refuse a D pin excuse where the row's limit is that of the scan input: the first row of the slow
# skewed run's report with its limit set to the SCD setup limit of its instance, from the SDF
$(TIMED_SHIFT_DIR)/scan_pin_limit.check: $(TIMED_SHIFT_DIR)/scan_shift_skewed_slow.result tests/timed/judge_run.py \
    tests/timed/scan_pin_row.py
	@echo "== judge of the skewed shift with one row at the scan input's limit, must fail"
	@rm -f $@
	python3 tests/timed/scan_pin_row.py --report $(@D)/scan_shift_skewed_slow.tchk --sdf $(LAYOUT_DIR)/6_final_slow.sdf \
	  --sdf-values max --sdf-scope scan_shift_tb.dut --out $(@D)/scan_pin_limit.tchk
	@if $(TIMED_JUDGE) --name "scan_shift_skewed slow, a row at the scan input's limit" \
	  --log $(@D)/scan_shift_skewed_slow.log --pass-line '^SCAN PASS' --report $(@D)/scan_pin_limit.tchk \
	  $(TIMED_LOG_FORMAT) $(call timed_shift_judge,slow) --out $(@D)/scan_pin_limit.result > $@.log; then \
	  cat $@.log; echo "TIMED FAIL: the judge excused a row at the scan input's limit"; exit 1; fi
	@grep -q "unexplained: " $@.log || { cat $@.log; exit 1; }
	@{ head -n 1 $@.log; grep -m 1 "unexplained: " $@.log; } | tee $@

# See the shift fail at each corner on the copy without lockup latches, with aclk and tck TIMED_SHIFT_SKEW ns
# against clk, where the netlist with its latches passes. With the clocks in phase at the pins the trees' own
# skew (tck about 0.7 ns ahead of clk at the slow corner) is less than the delay of the hops on the 3.0 layout.
TIMED_NO_LOCKUP_CHECKS = $(foreach corner,$(TIMED_CORNERS),$(TIMED_SHIFT_DIR)/no_lockup_$(corner).check)

$(TIMED_SHIFT_DIR)/no_lockup_%.sdf: $(LAYOUT_DIR)/6_final_%.sdf $(TIMED_DIR)/layout.sha tests/timed/sdf_without_lockups.py
	python3 tests/timed/sdf_without_lockups.py --chains $(TIMED_CHAINS) --sdf $< --out $@

$(TIMED_SHIFT_DIR)/no_lockup_%.check: $(TIMED_SHIFT_DIR)/real.f $(TIMED_SHIFT_DIR)/no_lockup_%.sdf tests/timed/judge_run.py
	@echo "== scan shift without lockup latches, $* corner, must fail"
	@rm -f $@
	@$(TIMED_SHIFT_SIM) $(@D)/no_lockup.f $(call timed_sdf,scan_shift_tb.dut,$*,$(@D)/no_lockup_$*.sdf) \
	  $(call timed_report,$(@D)/no_lockup_$*.tchk) +skew_ns=$(TIMED_SHIFT_SKEW) > $(@D)/no_lockup_$*.log 2>&1 || true
	@if $(TIMED_JUDGE) --name "scan_shift $*, no lockup latches" --log $(@D)/no_lockup_$*.log --pass-line '^SCAN PASS' \
	  --report $(@D)/no_lockup_$*.tchk $(TIMED_LOG_FORMAT) --out $(@D)/no_lockup_$*.result > $@.log; then \
	  echo "TIMED FAIL: the chains without lockup latches passed at the $* corner"; exit 1; fi
	@if grep -q "problem: annotation\|problem: no SDF\|problem: no violation report" $@.log; then \
	  cat $@.log; echo "TIMED FAIL: the copy without lockup latches did not run with its delays"; exit 1; fi
	@grep -q "^SCAN FAIL" $(@D)/no_lockup_$*.log || { tail -n 5 $(@D)/no_lockup_$*.log; exit 1; }
	@{ head -n 1 $@.log; grep "^SCAN FAIL" $(@D)/no_lockup_$*.log; } | tee $@

$(TIMED_DIR)/scan_shift.pass: $(TIMED_SHIFT_RESULTS) $(TIMED_NO_LOCKUP_CHECKS) $(TIMED_SHIFT_DIR)/scan_pin_limit.check
	@head -q -n 1 $(TIMED_SHIFT_RESULTS) > $@.new
	@for check in $(TIMED_NO_LOCKUP_CHECKS); do echo "must fail: $$(head -n 1 $$check | cut -d: -f1), $$(tail -n 1 $$check)"; done >> $@.new
	@echo "must fail: $$(head -n 1 $(TIMED_SHIFT_DIR)/scan_pin_limit.check | cut -d: -f1)" >> $@.new
	@mv $@.new $@
