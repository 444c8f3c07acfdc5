# Bounds of release 3.0 on the reports of a build

# BIST power by the sign-off's BIST run, not above release 2.1's 75.94 mW
BOUND_BIST_MW ?= 75.94
# Scan shift power by the project's own run, not above release 2.1's 23.05 mW
BOUND_SHIFT_MW ?= 23.05
# Hold cells under this share of the standard cell area, the limit for hold buffers
BOUND_HOLD_PCT ?= 8
# Spread between the earliest and latest clk register at the slow corner, not above release 2.1's
# 0.252 ns by this report, which takes each register halfway between early and late as the sign-off does
BOUND_CLK_SPREAD_NS ?= 0.252

# Reports read, all of the main build
BOUNDS_BIST_REPORT ?= $(BUILD)/signoff_bist_power/report.json
BOUNDS_POWER_DIR ?= $(POWER_DIR)
BOUNDS_SHIFT_IR ?= $(BOUNDS_POWER_DIR)/shift.ir
BOUNDS_HOLD_LOG ?= $(LAYOUT_DIR)/8_final.log
BOUNDS_CLOCK_REPORT ?= $(LAYOUT_DIR)/reports/8_final/clocks.rpt
BOUNDS_SCAN_CHECK ?= $(LAYOUT_DIR)/3_pdn.check
BOUNDS_PLACED_CHECK ?= $(LAYOUT_DIR)/5_place.check
BOUNDS_SYNTH_COUNT ?= $(SYNTH_DIR)/instance_count.txt

BOUNDS_RUN = python3 tests/bounds/bounds.py --bist-report $(BOUNDS_BIST_REPORT) --power-dir $(BOUNDS_POWER_DIR) \
  --hold-log $(BOUNDS_HOLD_LOG) --scan-check $(BOUNDS_SCAN_CHECK) --placed-check $(BOUNDS_PLACED_CHECK) \
  --synth-count $(BOUNDS_SYNTH_COUNT) --bist-max-mw $(BOUND_BIST_MW) --shift-max-mw $(BOUND_SHIFT_MW) \
  --hold-below-pct $(BOUND_HOLD_PCT) --clk-spread-max-ns $(BOUND_CLK_SPREAD_NS)

.PHONY: release-bounds release-bounds-cases

# Hold the build's reports to the bounds, making first those that the layout's rules make
# A clean checkout's make signoff reached this step without the floorplan check of the scan netlist.
release-bounds: $(BOUNDS_SCAN_CHECK) $(BOUNDS_PLACED_CHECK) $(BOUNDS_CLOCK_REPORT)
	@echo "== release bounds"
	$(BOUNDS_RUN) --shift-ir $(BOUNDS_SHIFT_IR) --clock-report $(BOUNDS_CLOCK_REPORT)

# See the check fail on a clock report with 0.30 ns of spread and on an IR report with 24 mW of shift power
BOUNDS_CASES_DIR = $(BUILD)/bounds
release-bounds-cases:
	@mkdir -p $(BOUNDS_CASES_DIR)
	@echo "== release bounds, clk spread of 0.30 ns, must fail"
	@if $(BOUNDS_RUN) --shift-ir $(BOUNDS_SHIFT_IR) --clock-report tests/cases/bounds_clock_spread.rpt \
	  > $(BOUNDS_CASES_DIR)/clock_spread.log 2>&1; then echo "BOUNDS FAIL: the 0.30 ns spread passed"; exit 1; fi
	@grep "^bounds: FAIL clk spread at slow 0.300 ns" $(BOUNDS_CASES_DIR)/clock_spread.log
	@echo "== release bounds, scan shift power of 24 mW, must fail"
	@if $(BOUNDS_RUN) --shift-ir tests/cases/bounds_shift_power.ir --clock-report $(BOUNDS_CLOCK_REPORT) \
	  > $(BOUNDS_CASES_DIR)/shift_power.log 2>&1; then echo "BOUNDS FAIL: 24 mW of shift power passed"; exit 1; fi
	@grep "^bounds: FAIL scan shift power by own run 24.000 mW" $(BOUNDS_CASES_DIR)/shift_power.log
	@echo "release bounds failed on both bad inputs"
