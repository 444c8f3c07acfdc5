# Trial metal change: the revision moved from 5 to 6 on a copy of the final database

METAL_NAME = restrap
METAL_DIR = $(BUILD)/$(METAL_NAME)
METAL_SRC = $(METAL_DIR)/src
METAL_SYNTH = $(METAL_DIR)/synth
METAL_LAYOUT = $(METAL_DIR)/flow
METAL_REVISION = 6
METAL_SOURCES = design.json $(RTL_FILES) $(RTL_SOURCES) $(wildcard model/*.sv tb/*.sv tb/*.svh)
METAL_CHECKS = frozen,equiv,rtl,routing,antenna,lvs,drc

.PHONY: restrap restrap-synth restrap-final signoff-restrap restrap-cases
restrap: restrap-final
restrap-synth: $(METAL_SYNTH)/$(DESIGN).v
restrap-final: $(METAL_LAYOUT)/6_final.def $(METAL_LAYOUT)/6_final.gds

# Copy the sources with the new revision, which must change exactly one line of the RTL
$(METAL_DIR)/design.json: $(METAL_SOURCES) eco/design_json.py eco/metal_change.mk
	@echo "== sources at revision $(METAL_REVISION)"
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp --parents $(METAL_SOURCES) $(METAL_SRC)/
	sed -i "s/REVISION = 4'h[0-9a-f];/REVISION = 4'h$(METAL_REVISION);/" $(METAL_SRC)/rtl/tsf_slice.sv
	test "$$(diff rtl/tsf_slice.sv $(METAL_SRC)/rtl/tsf_slice.sv | grep -c '^>')" = 1 || \
	  { echo "restrap: the revision is not one line of rtl/tsf_slice.sv"; exit 1; }
	sed -e 's@//.*@@' $(METAL_SRC)/$(RTL_FILES) | awk 'NF { print "$(METAL_SRC)/" $$1 }' > $(METAL_DIR)/files.f
	$(PYTHON_EXE) eco/design_json.py $(METAL_SRC)/design.json $(METAL_SRC) > $@.new
	mv $@.new $@

# Synthesize the copy for the equivalence check
$(METAL_SYNTH)/$(DESIGN).v: $(METAL_DIR)/design.json tools/synth.tcl $(SDC_SOURCES)
	@echo "== synthesis at revision $(METAL_REVISION)"
	@mkdir -p $(METAL_SYNTH)
	RTL_FILES=$(METAL_DIR)/files.f SYNTH_DIR=$(METAL_SYNTH) $(SYNTH_TOOL) tools/synth.tcl > $(METAL_SYNTH)/synth.log 2>&1

# Connect the straps anew on a copy of the final database and route the changed nets
$(METAL_LAYOUT)/6_final.def: $(LAYOUT_DIR)/8_final.odb flow/metal_change.tcl flow/load.tcl flow/route_capacity.tcl
	@echo "== metal change to revision $(METAL_REVISION)"
	@mkdir -p $(METAL_LAYOUT)/reports
	DB_IN=$(LAYOUT_DIR)/8_final.odb DB_OUT=$(METAL_LAYOUT)/8_final.odb DEF_OUT=$@ NETLIST_OUT=$(METAL_LAYOUT)/6_final.v \
	  REPORT_DIR=$(METAL_LAYOUT)/reports METAL_REVISION=$(METAL_REVISION) CLOCK_TREE_BUILT=1 \
	  $(LAYOUT_TOOL) flow/metal_change.tcl 2>&1 | tee $(METAL_LAYOUT)/metal_change.log

$(METAL_LAYOUT)/6_final.gds: $(METAL_LAYOUT)/6_final.def flow/gds.py
	@echo "== GDS of the metal change"
	DEF_IN=$< GDS_OUT=$@ LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map CELL_GDS="$(STDCELL_GDS) $(SRAM_GDS)" \
	  $(PYTHON_EXE) flow/gds.py 2>&1 | tee $(METAL_LAYOUT)/6_final.gds.log

# Judge the checks that a metal change touches
signoff-restrap: restrap-final $(METAL_SYNTH)/$(DESIGN).v
	signoff run signoff/$(DESIGN)_$(METAL_NAME).toml --only $(METAL_CHECKS) -j 8 --out $(BUILD)/signoff/$(DESIGN)_$(METAL_NAME)

# See the frozen check fail on a copy of the change with one added buffer
METAL_BAD_DEF = $(METAL_LAYOUT)/added_buffer.def
restrap-cases: $(METAL_LAYOUT)/6_final.def $(METAL_SYNTH)/$(DESIGN).v
	@echo "== metal change with one added buffer, must fail the frozen check"
	awk '/^COMPONENTS / { print "COMPONENTS " $$2 + 1 " ;"; \
	  print "- metal_change_added_buffer sg13g2_buf_1 + PLACED ( 100000 100000 ) N ;"; next } { print }' $< > $(METAL_BAD_DEF)
	@if signoff run signoff/$(DESIGN)_$(METAL_NAME).toml --only frozen -D restrap_def=$(METAL_BAD_DEF) \
	    --out $(BUILD)/signoff/$(DESIGN)_$(METAL_NAME).added_buffer > $(METAL_LAYOUT)/added_buffer.log 2>&1; then \
	  echo "RESTRAP CASE FAIL: the copy with an added buffer passed the frozen check"; exit 1; fi
	@grep -E "^FAIL +frozen" $(METAL_LAYOUT)/added_buffer.log
	@echo "the copy with an added buffer failed the frozen check" | tee $(METAL_LAYOUT)/restrap_cases.pass
