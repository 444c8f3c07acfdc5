# Reset phase sweeps of the routed netlist

RESET_PHASE_DIR = $(CHECKS_DIR)/reset_phase
RESET_PHASE_SCENARIOS = pulse release assert core_read core_write handoff
RESET_PHASE_JUDGE = python3 tests/reset_phase/judge_phase.py
RESET_PHASE_TB = tests/reset_phase/reset_phase_tb.sv

# Phases of each scenario in ps: from, to and step. The core sweeps count the first value from the edge that
# accepts the access, and the second from the edge at which the master takes its response.
RESET_PHASE_RANGE_pulse = 0 0 1
RESET_PHASE_RANGE_release = -3000 1000 10
RESET_PHASE_RANGE_assert = -3000 1000 10
RESET_PHASE_RANGE_core_read = -1000 500 25
RESET_PHASE_RANGE_core_write = -1000 500 25
RESET_PHASE_RANGE_handoff = -3000 500 10
reset_phase_plusargs = +scenario=$(1) +from_ps=$(word 1,$(RESET_PHASE_RANGE_$(1))) \
  +to_ps=$(word 2,$(RESET_PHASE_RANGE_$(1))) +step_ps=$(word 3,$(RESET_PHASE_RANGE_$(1)))

RESET_PHASE_RUNS = $(foreach scenario,$(RESET_PHASE_SCENARIOS),$(foreach corner,$(TIMED_CORNERS),$(scenario)_$(corner)))
RESET_PHASE_RESULTS = $(foreach run,$(RESET_PHASE_RUNS),$(RESET_PHASE_DIR)/$(run).result)

.PHONY: reset-phase reset-phase-late
reset-phase: $(RESET_PHASE_DIR)/reset_phase.pass
	@cat $<

# One target for each scenario at both corners, and for each scenario at one corner
define reset_phase_targets
.PHONY: reset-phase-$(subst _,-,$(1)) $(foreach corner,$(TIMED_CORNERS),reset-phase-$(subst _,-,$(1))-$(corner))
reset-phase-$(subst _,-,$(1)): $(foreach corner,$(TIMED_CORNERS),$(RESET_PHASE_DIR)/$(1)_$(corner).result)
$(foreach corner,$(TIMED_CORNERS),reset-phase-$(subst _,-,$(1))-$(corner): $(RESET_PHASE_DIR)/$(1)_$(corner).result
)
endef
$(foreach scenario,$(RESET_PHASE_SCENARIOS),$(eval $(call reset_phase_targets,$(scenario))))

# Take the netlist as it stands, so that no flow stage is started from here, and its SDF made again where
# the layout changed: under make -j the sweeps would otherwise read the SDF of the layout before
$(RESET_PHASE_DIR)/layout.sha: $(TIMED_SDF) FORCE
	@for file in $(TIMED_NETLIST) $(TIMED_SDF); do \
	  [ -f $$file ] || { echo "PHASE FAIL: $$file is missing, build the layout and its SDF (make timed-sdf) first"; exit 1; }; \
	done
	$(call hash_inputs,$(TIMED_NETLIST) $(TIMED_SDF),)

$(RESET_PHASE_DIR)/reset_phase.f: $(RESET_PHASE_DIR)/layout.sha $(SRAM_MODEL) $(RESET_PHASE_TB)
	printf '%s\n' $(abspath $(CELL_MODELS) $(SRAM_MODEL) $(TIMED_NETLIST) $(RESET_PHASE_TB)) > $@

# Run one scenario at one corner, and judge its log and violation report
$(RESET_PHASE_DIR)/%.result: $(RESET_PHASE_DIR)/reset_phase.f tests/reset_phase/judge_phase.py tests/timed/judge_run.py
	@echo "== reset phase $(call timed_test,$*), $(call timed_corner,$*) corner"
	@rm -f $@
	@start=$$SECONDS; \
	  $(RESET_PHASE_SIM) $< $(call timed_sdf,reset_phase_tb.dut,$(call timed_corner,$*),$(LAYOUT_DIR)/6_final_$(call timed_corner,$*).sdf) \
	    $(call timed_report,$(@D)/$*.tchk) $(call reset_phase_plusargs,$(call timed_test,$*)) > $(@D)/$*.log 2>&1 || true; \
	  $(RESET_PHASE_JUDGE) --name "$(call timed_test,$*) $(call timed_corner,$*)" --log $(@D)/$*.log \
	    --pass-line '^PHASE PASS' --report $(@D)/$*.tchk $(TIMED_LOG_FORMAT) --seconds $$((SECONDS - start)) --out $@ || \
	  { grep -m 5 "^ERROR" $(@D)/$*.log; grep "^PHASE FAIL" $(@D)/$*.log; exit 1; }

$(RESET_PHASE_DIR)/reset_phase.pass: $(RESET_PHASE_RESULTS)
	@head -q -n 1 $^ > $@.new
	@mv $@.new $@

# See a sweep fail on an SDF copy with late wires, each named as INSTANCE/PIN=NS, where INSTANCE is the netlist
# name up to its cell suffix. The names belong to one layout, so this target runs only when both are given.
RESET_PHASE_LATE_SCENARIO ?=
RESET_PHASE_LATE_WIRES ?=
RESET_PHASE_LATE_CHECKS = $(foreach corner,$(TIMED_CORNERS),$(RESET_PHASE_DIR)/late_$(RESET_PHASE_LATE_SCENARIO)_$(corner).check)

reset-phase-late: $(RESET_PHASE_LATE_CHECKS)
	@cat $^

$(RESET_PHASE_DIR)/late_%.sdf: $(RESET_PHASE_DIR)/reset_phase.f tests/reset_phase/sdf_late_pin.py FORCE
	@[ -n "$(RESET_PHASE_LATE_SCENARIO)" ] && [ -n "$(RESET_PHASE_LATE_WIRES)" ] || \
	  { echo "PHASE FAIL: name RESET_PHASE_LATE_SCENARIO and RESET_PHASE_LATE_WIRES"; exit 1; }
	python3 tests/reset_phase/sdf_late_pin.py --sdf $(LAYOUT_DIR)/6_final_$(call timed_corner,$*).sdf \
	  $(foreach wire,$(RESET_PHASE_LATE_WIRES),--wire '$(wire)') --out $@

$(RESET_PHASE_DIR)/late_%.check: $(RESET_PHASE_DIR)/late_%.sdf tests/reset_phase/judge_phase.py
	@echo "== reset phase $(call timed_test,$*), $(call timed_corner,$*) corner, late $(RESET_PHASE_LATE_WIRES), must fail"
	@rm -f $@
	@$(RESET_PHASE_SIM) $(RESET_PHASE_DIR)/reset_phase.f $(call timed_sdf,reset_phase_tb.dut,$(call timed_corner,$*),$<) \
	  $(call timed_report,$(@D)/late_$*.tchk) $(call reset_phase_plusargs,$(call timed_test,$*)) > $(@D)/late_$*.log 2>&1 || true
	@if $(RESET_PHASE_JUDGE) --name "$(call timed_test,$*) $(call timed_corner,$*), late wires" --log $(@D)/late_$*.log \
	  --pass-line '^PHASE PASS' --report $(@D)/late_$*.tchk $(TIMED_LOG_FORMAT) --out $(@D)/late_$*.result > $@.log; then \
	  echo "PHASE FAIL: the $* sweep with late wires passed"; exit 1; fi
	@if grep -q "problem: annotation\|problem: no SDF\|problem: no violation report" $@.log; then \
	  cat $@.log; echo "PHASE FAIL: the copy with late wires did not run with its delays"; exit 1; fi
	@grep -q "^PHASE FAIL" $(@D)/late_$*.log || { tail -n 5 $(@D)/late_$*.log; exit 1; }
	@{ echo "must fail: $* with $(RESET_PHASE_LATE_WIRES) late"; grep -m 1 "^ERROR" $(@D)/late_$*.log; \
	  grep "^PHASE FAIL" $(@D)/late_$*.log; } | tee $@
