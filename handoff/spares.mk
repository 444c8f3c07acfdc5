# Spare cell map of the final layout

SPARE_MAP = $(HANDOFF_DIR)/$(DESIGN).spares
SPARE_CASES_DIR = $(HANDOFF_DIR)/cases
SPARE_BAD_OUTPUT = spare_map_1_inv_0 Y

.PHONY: spare-map
spare-map: $(SPARE_MAP) $(HANDOFF_DIR)/spare_map.pass

$(SPARE_MAP): $(LAYOUT_DIR)/6_final.def handoff/spare_map.py handoff/netlist.py
	@echo "== spare cell map"
	@mkdir -p $(@D)
	$(PYTHON_EXE) handoff/spare_map.py --def $< --plan "$(SPARE_PLAN)" --output $@

# Connect one spare output to the first net with two pins, which the map must refuse
$(HANDOFF_DIR)/spare_map.pass: $(LAYOUT_DIR)/6_final.def handoff/spare_map.py handoff/netlist.py
	@echo "== spare cell map of a layout with a spare output in use, must fail"
	@mkdir -p $(SPARE_CASES_DIR)
	awk '/^NETS / { nets = 1 } nets && !done && /^ *- [^ ]+ \( [^)]+ \) \( / { sub(/ \( /, " ( $(SPARE_BAD_OUTPUT) ) ( "); \
	  done = 1 } { print }' $< > $(SPARE_CASES_DIR)/spare_output.def
	@if $(PYTHON_EXE) handoff/spare_map.py --def $(SPARE_CASES_DIR)/spare_output.def --plan "$(SPARE_PLAN)" \
	    --output $(SPARE_CASES_DIR)/spare_output.spares > $(SPARE_CASES_DIR)/spare_output.log 2>&1; then \
	  echo "SPARE MAP CASE FAIL: the layout with $(SPARE_BAD_OUTPUT) in use passed"; exit 1; fi
	@grep "FAIL $(subst $() ,/,$(SPARE_BAD_OUTPUT)) drives" $(SPARE_CASES_DIR)/spare_output.log
	@echo "the layout with $(SPARE_BAD_OUTPUT) in use failed the spare cell map" | tee $@
