# Scan shift check

CHECKS_DIR = $(BUILD)/checks
CELL_MODELS = $(PDK_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(PDK_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODEL = tb/sram_2p_256x32_model.sv

.PHONY: scan-shift checks
checks: scan-shift

# Shift through every chain of the routed netlist
SCAN_SHIFT_DIR = $(CHECKS_DIR)/scan
SCAN_SHIFT_NETLIST ?= $(LAYOUT_DIR)/6_final.v
SCAN_SHIFT_CHAINS ?= $(LAYOUT_DIR)/5_place.chains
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

include tools/checks.mk
