# Layout comparison of a metal-only change

COMPARE_START_DEF ?= $(LAYOUT_DIR)/6_final.def
COMPARE_FINAL_DEF ?= $(BUILD)/restrap/flow/6_final.def
COMPARE_START_GDS ?= $(LAYOUT_DIR)/6_final.gds
COMPARE_FINAL_GDS ?= $(BUILD)/restrap/flow/6_final.gds
COMPARE_DIR ?= $(BUILD)/compare
COMPARE_CASES_DIR = $(COMPARE_DIR)/cases
COMPARE_LAYER_FILES = --map $(PLATFORM_DIR)/sg13g2.map --properties $(PLATFORM_DIR)/sg13g2.lyp
COMPARE_SCRIPTS = handoff/def_components.py handoff/gds_layers.py

# Component that the bad DEF copy drops, and standard cell instance that the bad GDS copy shifts, in um
COMPARE_REMOVED = _29919_
COMPARE_SHIFTED = _18192_
COMPARE_SHIFT = 5

# Both rules take the layouts as they stand and run each time. The layouts are not prerequisites,
# so that a make here never rebuilds one of them.
.PHONY: layout-compare layout-compare-cases

# Compare the components and the layers, and fail after both if either differs
layout-compare: $(COMPARE_SCRIPTS)
	@echo "== components of $(COMPARE_START_DEF) and $(COMPARE_FINAL_DEF)"
	@mkdir -p $(COMPARE_DIR)
	@rm -f $(COMPARE_DIR)/layout_compare.pass
	@failed=""; \
	$(PYTHON_EXE) handoff/def_components.py $(COMPARE_START_DEF) $(COMPARE_FINAL_DEF) \
	  | tee $(COMPARE_DIR)/components.txt || failed="$$failed components"; \
	echo "== layers of $(COMPARE_START_GDS) and $(COMPARE_FINAL_GDS)"; \
	$(PYTHON_EXE) handoff/gds_layers.py $(COMPARE_START_GDS) $(COMPARE_FINAL_GDS) $(COMPARE_LAYER_FILES) \
	  | tee $(COMPARE_DIR)/layers.txt || failed="$$failed layers"; \
	if [ -n "$$failed" ]; then echo "LAYOUT COMPARE FAIL:$$failed"; exit 1; fi
	@echo "$(COMPARE_FINAL_DEF) keeps every component and base layer of $(COMPARE_START_DEF)" \
	  | tee $(COMPARE_DIR)/layout_compare.pass

# See each comparison fail once: the final DEF without one component, and the final GDS with one
# standard cell shifted
layout-compare-cases: $(COMPARE_SCRIPTS)
	@echo "== final DEF without $(COMPARE_REMOVED), must fail the component comparison"
	@mkdir -p $(COMPARE_CASES_DIR)
	@rm -f $(COMPARE_CASES_DIR)/layout_compare_cases.pass
	awk -v name='$(COMPARE_REMOVED)' '/^COMPONENTS / { inside = 1; print "COMPONENTS " $$2 - 1 " ;"; next } \
	  /^END COMPONENTS/ { inside = 0 } inside && $$1 == "-" && $$2 == name { removed++; next } { print } \
	  END { if (removed != 1) { print "no single component " name > "/dev/stderr"; exit 1 } }' \
	  $(COMPARE_FINAL_DEF) > $(COMPARE_CASES_DIR)/removed_component.def
	@if $(PYTHON_EXE) handoff/def_components.py $(COMPARE_START_DEF) $(COMPARE_CASES_DIR)/removed_component.def \
	    > $(COMPARE_CASES_DIR)/removed_component.txt 2>&1; then \
	  echo "LAYOUT COMPARE CASE FAIL: the DEF without $(COMPARE_REMOVED) passed"; exit 1; fi
	@grep -E "^removed +1 +$(COMPARE_REMOVED)$$" $(COMPARE_CASES_DIR)/removed_component.txt
	@tail -1 $(COMPARE_CASES_DIR)/removed_component.txt
	@echo "== final GDS with $(COMPARE_SHIFTED) shifted by $(COMPARE_SHIFT) um, must fail the layer comparison"
	$(PYTHON_EXE) -c 'import sys; import klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  found = [inst for inst in layout.top_cell().each_inst() if inst.property(1) == sys.argv[3]]; \
	  len(found) == 1 or sys.exit("no single instance " + sys.argv[3]); \
	  found[0].dcplx_trans = db.DCplxTrans(float(sys.argv[4]), 0.0) * found[0].dcplx_trans; \
	  layout.write(sys.argv[2])' \
	  $(COMPARE_FINAL_GDS) $(COMPARE_CASES_DIR)/shifted_cell.gds $(COMPARE_SHIFTED) $(COMPARE_SHIFT)
	@if $(PYTHON_EXE) handoff/gds_layers.py $(COMPARE_START_GDS) $(COMPARE_CASES_DIR)/shifted_cell.gds \
	    $(COMPARE_LAYER_FILES) > $(COMPARE_CASES_DIR)/shifted_cell.txt 2>&1; then \
	  echo "LAYOUT COMPARE CASE FAIL: the GDS with $(COMPARE_SHIFTED) shifted passed"; exit 1; fi
	@grep -E "^gds_layers: FAIL base layers differ: .*Activ" $(COMPARE_CASES_DIR)/shifted_cell.txt
	@echo "the DEF without $(COMPARE_REMOVED) and the GDS with $(COMPARE_SHIFTED) shifted both failed" \
	  | tee $(COMPARE_CASES_DIR)/layout_compare_cases.pass
