# Function of the working tree against release 2.1

RELEASE_NAME = 2.1
RELEASE_COMMIT = c1d3101
RELEASE_PATCH = eco/force_idle.patch
RELEASE_DIR = $(BUILD)/release
RELEASE_SOURCE = $(RELEASE_DIR)/source_$(RELEASE_NAME)
RELEASE_REVISION_COPY = $(RELEASE_DIR)/rtl_$(RELEASE_NAME)
RELEASE_TRACER = $(RELEASE_DIR)/port_tracer.sv
RELEASE_JOBS = 2
RELEASE_TIMEOUT = 300
RELEASE_BENCH_INSTANCE = tsf_slice_tb.dut
RELEASE_CELL_MODELS = $(CELL_MODELS)

# Differences from the release that the working tree is allowed, each named
RELEASE_ALLOWED = tests/release/allowed.json

# Bad copies: models and design descriptions kept whole, and patches of the working RTL
RELEASE_MODEL_CASES = tests/cases/release_model_egress_delay.sv tests/cases/release_model_hold_one_page.sv
RELEASE_DESIGN_CASES = tests/cases/release_design_missing_run.json tests/cases/release_design_added_elsewhere.json
RELEASE_PORT_CASES = tests/cases/release_late_egress.patch tests/cases/release_gate_missed_enable.patch \
  tests/cases/release_hold_late_start.patch

# Revision of the working RTL, which the release's copy is moved to
RELEASE_REVISION = $(shell sed -n "s/^ *localparam logic \[3:0\] REVISION = 4'h\([0-9A-Fa-f]\);.*/\1/p" rtl/tsf_slice.sv)

.PHONY: model-compare port-compare release-compare-cases release-source

# Take the release's sources from git and apply its patch
release-source:
	@echo "== release $(RELEASE_NAME) sources: $(RELEASE_COMMIT) with its $(RELEASE_PATCH)"
	@mkdir -p $(RELEASE_DIR)
	tests/release/release_source.sh $(RELEASE_COMMIT) $(RELEASE_PATCH) $(RELEASE_SOURCE)

# Compare the model and the bench entries of design.json with the release's
model-compare: release-source
	@echo "== model and bench runs against release $(RELEASE_NAME)"
	python3 tests/release/model_compare.py --release $(RELEASE_SOURCE) --model model --design design.json \
	  --name "release $(RELEASE_NAME)" --allowed $(RELEASE_ALLOWED) 2>&1 | tee $(RELEASE_DIR)/model_compare.log
	@grep -q '^model-compare: PASS' $(RELEASE_DIR)/model_compare.log

# Move the release's RTL to the working revision, and write the tracer for the ports of both
$(RELEASE_TRACER): release-source
	@echo "== release $(RELEASE_NAME) RTL at revision $(RELEASE_REVISION)"
	@test "$(words $(RELEASE_REVISION))" = 1 || { echo "port-compare: FAIL no single REVISION in rtl/tsf_slice.sv"; exit 1; }
	@test -n "$(RELEASE_CELL_MODELS)" || { echo "port-compare: FAIL no cell models named"; exit 1; }
	tests/release/revision_copy.sh $(RELEASE_SOURCE) $(RELEASE_REVISION_COPY) $(RELEASE_REVISION)
	@echo "== port tracer"
	python3 tests/release/port_compare.py tracer --top-source rtl/tsf_slice.sv $(RELEASE_REVISION_COPY)/rtl/tsf_slice.sv \
	  --instance $(RELEASE_BENCH_INSTANCE) \
	  --timescale "$$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["timescale"])')" --out $@

# Run every bench run with the tracer on one RTL copy
# $(1) copy holding rtl/ and design.json, $(2) label, $(3) output folder
define release_trace
	python3 tests/release/port_compare.py run --root $(1) --bench-root . --models $(RELEASE_CELL_MODELS) \
	  --tracer $(RELEASE_TRACER) --sim '$(RELEASE_SIM)' --jobs $(RELEASE_JOBS) --timeout $(RELEASE_TIMEOUT) \
	  --label "$(2)" --out $(3)
endef

$(RELEASE_DIR)/traces_$(RELEASE_NAME)/runs.json: $(RELEASE_TRACER)
	$(call release_trace,$(RELEASE_REVISION_COPY),$(RELEASE_NAME),$(@D))

# Run the copies one after the other, to keep to 4 threads under make -j
$(RELEASE_DIR)/traces_working/runs.json: $(RELEASE_TRACER) | $(RELEASE_DIR)/traces_$(RELEASE_NAME)/runs.json
	$(call release_trace,.,working,$(@D))

# Compare every output port of the working RTL with the release's, edge by edge
port-compare: $(RELEASE_DIR)/traces_$(RELEASE_NAME)/runs.json $(RELEASE_DIR)/traces_working/runs.json
	@echo "== output ports of the working RTL against release $(RELEASE_NAME)"
	python3 tests/release/port_compare.py compare --design design.json --reference $(RELEASE_DIR)/traces_$(RELEASE_NAME) \
	  --candidate $(RELEASE_DIR)/traces_working --reference-label $(RELEASE_NAME) --candidate-label working \
	  --allowed $(RELEASE_ALLOWED) 2>&1 | tee $(RELEASE_DIR)/port_compare.log
	@grep -q '^port-compare: PASS' $(RELEASE_DIR)/port_compare.log

# Require a check to fail on a bad copy, with the given line in its log
# $(1) command, $(2) log, $(3) line
define release_must_fail
status=0; $(1) > $(2) 2>&1 || status=$$?; \
if [ $$status -eq 0 ]; then \
  tail -3 $(2); echo "release-compare-cases: FAIL the check passed $$case, see $(2)"; exit 1; fi; \
grep -q -e '$(3)' $(2) || { tail -5 $(2); echo "release-compare-cases: FAIL no line '$(3)' in $(2)"; exit 1; }; \
{ echo "$$case:"; grep -e '$(3)' $(2) | head -2 | sed 's/^/  /'; echo "  exit $$status"; } | tee -a $(RELEASE_CASES_DIR)/cases.new
endef

RELEASE_CASES_DIR = $(RELEASE_DIR)/cases
RELEASE_MODEL_FILE = tsf_model_pkg.sv
RELEASE_PORT_FAULT = ^port-compare: FAIL .*\(first difference at\|differ in length\)

# See model-compare fail on every bad model and design description, and port-compare on every patch
release-compare-cases: release-source $(RELEASE_DIR)/traces_$(RELEASE_NAME)/runs.json
	@rm -rf $(RELEASE_CASES_DIR)
	@mkdir -p $(RELEASE_CASES_DIR)
	@for case in $(RELEASE_MODEL_CASES); do \
	  folder=$(RELEASE_CASES_DIR)/$$(basename $${case%.*}); \
	  echo "== model-compare with the model $$case, must fail"; \
	  mkdir -p $$folder && cp -r model $$folder/ && cp $$case $$folder/model/$(RELEASE_MODEL_FILE); \
	  $(call release_must_fail,python3 tests/release/model_compare.py --release $(RELEASE_SOURCE) --model $$folder/model \
	    --design design.json --allowed $(RELEASE_ALLOWED),$$folder.log,^model-compare: FAIL model/); \
	done
	@for case in $(RELEASE_DESIGN_CASES); do \
	  folder=$(RELEASE_CASES_DIR)/$$(basename $${case%.*}); \
	  echo "== model-compare with the design description $$case, must fail"; \
	  $(call release_must_fail,python3 tests/release/model_compare.py --release $(RELEASE_SOURCE) --model model \
	    --design $$case --allowed $(RELEASE_ALLOWED),$$folder.log,^model-compare: FAIL design.json bench); \
	done
	@for case in $(RELEASE_PORT_CASES); do \
	  folder=$(RELEASE_CASES_DIR)/$$(basename $${case%.*}); \
	  echo "== working RTL with $$case"; \
	  mkdir -p $$folder/source && cp -r rtl design.json $$folder/source/; \
	  (cd $$folder/source && patch -p1 -F0 --no-backup-if-mismatch < $(CURDIR)/$$case) > $$folder.patch.log 2>&1 || \
	    { cat $$folder.patch.log; echo "release-compare-cases: FAIL $$case does not apply to the working RTL"; exit 1; }; \
	  if grep -E -i 'offset|fuzz|hunk' $$folder.patch.log; then \
	    echo "release-compare-cases: FAIL $$case does not apply exactly to the working RTL"; exit 1; fi; \
	  $(call release_trace,$$folder/source,bad copy,$$folder/traces) || exit 1; \
	  echo "== port-compare of the copy with $$case, must fail"; \
	  $(call release_must_fail,python3 tests/release/port_compare.py compare --design design.json \
	    --reference $(RELEASE_DIR)/traces_$(RELEASE_NAME) --candidate $$folder/traces --reference-label $(RELEASE_NAME) \
	    --candidate-label "bad copy" --allowed $(RELEASE_ALLOWED),$$folder.log,$(RELEASE_PORT_FAULT)); \
	done
	@echo "release-compare-cases: PASS both checks failed on every bad copy" | tee -a $(RELEASE_CASES_DIR)/cases.new
	@mv $(RELEASE_CASES_DIR)/cases.new $(RELEASE_CASES_DIR)/cases.pass

include tools/release.mk
