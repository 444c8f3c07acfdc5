# Spare cell map of the final layout

SPARE_MAP = $(HANDOFF_DIR)/$(DESIGN).spares
SPARE_CASES_DIR = $(HANDOFF_DIR)/cases
SPARE_BAD_OUTPUT = spare_map_1_inv_0 Y
SPARE_BAD_INPUT = spare_registers_1_flop_0 D
SPARE_BAD_CELL = $(word 1,$(SPARE_BAD_INPUT))
SPARE_MAP_RUN = $(PYTHON_EXE) handoff/spare_map.py --plan "$(SPARE_PLAN)"

# Spare cells that a metal change puts in service, which the map must find and no others.
# The release layout has none.
SPARE_IN_USE ?=

.PHONY: spare-map
spare-map: $(SPARE_MAP) $(HANDOFF_DIR)/spare_map.check $(HANDOFF_DIR)/spare_map.pass \
    $(HANDOFF_DIR)/spare_map_input.pass

$(SPARE_MAP): $(LAYOUT_DIR)/6_final.def handoff/spare_map.py handoff/netlist.py
	@echo "== spare cell map"
	@mkdir -p $(@D)
	$(SPARE_MAP_RUN) --in-use "$(SPARE_IN_USE)" --def $< --output $@

# Derive the spares in service from the layout once more and compare the map line by line
$(HANDOFF_DIR)/spare_map.check: $(SPARE_MAP) $(LAYOUT_DIR)/6_final.def
	@echo "== spare cell map against the layout"
	$(SPARE_MAP_RUN) --in-use "$(SPARE_IN_USE)" --def $(LAYOUT_DIR)/6_final.def --check $< | tee $@.log
	mv $@.log $@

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

# Move one spare flop's D pin from its tie cell onto the first net with two pins. The map of that
# layout must show the flop in use, and the check must refuse a copy of the map that lists it free.
$(HANDOFF_DIR)/spare_map_input.pass: $(LAYOUT_DIR)/6_final.def handoff/spare_map.py handoff/netlist.py
	@echo "== spare cell map of a layout with a spare input in use"
	@mkdir -p $(SPARE_CASES_DIR)
	awk -v pin=" ( $(SPARE_BAD_INPUT) )" '/^NETS / { nets = 1 } \
	  nets && (at = index($$0, pin)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin)) } \
	  nets && !done && /^ *- [^ ]+ \( [^)]+ \) \( / { sub(/ \( /, pin " ( "); done = 1 } { print }' \
	  $< > $(SPARE_CASES_DIR)/spare_input.def
	@echo "-- the map must refuse the flop in use while none is declared"
	@if $(SPARE_MAP_RUN) --in-use "$(SPARE_IN_USE)" --def $(SPARE_CASES_DIR)/spare_input.def --output $(SPARE_CASES_DIR)/spare_input.spares \
	    > $(SPARE_CASES_DIR)/spare_input_undeclared.log 2>&1; then \
	  echo "SPARE MAP CASE FAIL: the layout with $(SPARE_BAD_INPUT) in use passed undeclared"; exit 1; fi
	@grep "FAIL $(SPARE_BAD_CELL) is in service" $(SPARE_CASES_DIR)/spare_input_undeclared.log
	@echo "-- the map with the flop declared must list it in use, and the check must accept it"
	$(SPARE_MAP_RUN) --in-use "$(SPARE_IN_USE) $(SPARE_BAD_CELL)" --def $(SPARE_CASES_DIR)/spare_input.def \
	  --output $(SPARE_CASES_DIR)/spare_input.spares 2>&1 | tee $(SPARE_CASES_DIR)/spare_input.log
	@grep "^$(SPARE_BAD_CELL) .* used  *D=" $(SPARE_CASES_DIR)/spare_input.spares
	$(SPARE_MAP_RUN) --in-use "$(SPARE_IN_USE) $(SPARE_BAD_CELL)" --def $(SPARE_CASES_DIR)/spare_input.def \
	  --check $(SPARE_CASES_DIR)/spare_input.spares 2>&1 | tee $(SPARE_CASES_DIR)/spare_input_check.log
	@echo "-- the check must refuse a copy of the map that lists the flop free"
	sed '/^$(SPARE_BAD_CELL) /s/ used\( *\)D=.*$$/ free\1-/' $(SPARE_CASES_DIR)/spare_input.spares \
	  > $(SPARE_CASES_DIR)/spare_listed_free.spares
	@if $(SPARE_MAP_RUN) --in-use "$(SPARE_IN_USE) $(SPARE_BAD_CELL)" --def $(SPARE_CASES_DIR)/spare_input.def \
	    --check $(SPARE_CASES_DIR)/spare_listed_free.spares > $(SPARE_CASES_DIR)/spare_listed_free.log 2>&1; then \
	  echo "SPARE MAP CASE FAIL: the map with $(SPARE_BAD_CELL) listed free passed the check"; exit 1; fi
	@grep "FAIL .* lists $(SPARE_BAD_CELL) as free" $(SPARE_CASES_DIR)/spare_listed_free.log
	@echo "the map with $(SPARE_BAD_CELL) in use but listed free failed the check" | tee $@
