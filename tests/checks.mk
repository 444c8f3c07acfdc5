# Scan shift and reset checks

CHECKS_DIR = $(BUILD)/checks
CELL_MODELS = $(PDK_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(PDK_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODEL = tb/sram_2p_256x32_model.sv

.PHONY: scan-shift reset-x checks
checks: scan-shift reset-x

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

include tools/checks.mk
