# Pins and outline against release 1.1

PYTHON_EXE ?= python3
PINS_DIR = $(CHECKS_DIR)/pins
PINS_TABLE = tests/pins/release_1.1_pins.txt
PINS_DEF = $(LAYOUT_DIR)/6_final.def
PINS_COMPARE = $(PYTHON_EXE) tests/pins/pin_compare.py --table $(PINS_TABLE)
# Pin that the bad copy moves, and by how many um along x
PINS_MOVED = aclk
PINS_SHIFT_UM = 4.8

.PHONY: pins-check pins-table
pins-check: $(PINS_DIR)/pins.pass
	@cat $<

$(PINS_DIR)/pins.pass: $(PINS_DEF) $(PINS_TABLE) tests/pins/pin_compare.py tests/pins/pin_table.py
	@mkdir -p $(@D)
	@rm -f $@
	$(PINS_COMPARE) --def $(PINS_DEF) | tee $(@D)/layout.log
# Move one pin in a copy of the layout, which must fail on that pin
	@echo "== copy of $(PINS_DEF) with $(PINS_MOVED) moved by $(PINS_SHIFT_UM) um"
	@awk -v pin='$(PINS_MOVED)' -v shift=$(PINS_SHIFT_UM) \
	  '$$1 == "UNITS" { units = $$4 } \
	   $$1 == "PINS" { pins = 1 } \
	   $$1 == "END" && $$2 == "PINS" { pins = 0 } \
	   pins && $$1 == "-" && $$2 == pin { found = 1 } \
	   found && ($$2 == "FIXED" || $$2 == "PLACED") && $$3 == "(" { $$4 += shift * units; found = 0; moved = 1 } \
	   { print } \
	   END { if (!moved) { print "PINS FAIL: no placement of " pin " to move" > "/dev/stderr"; exit 1 } }' \
	  $(PINS_DEF) > $(@D)/moved_pin.def
	@status=0; $(PINS_COMPARE) --def $(@D)/moved_pin.def > $(@D)/moved_pin.log || status=$$?; \
	  cat $(@D)/moved_pin.log; \
	  if [ $$status -ne 1 ]; then echo "PINS FAIL: the copy with $(PINS_MOVED) moved did not fail on a difference"; exit 1; fi
	@grep -qF 'pins: $(PINS_MOVED): place ' $(@D)/moved_pin.log || \
	  { echo "PINS FAIL: the copy failed without naming $(PINS_MOVED)"; exit 1; }
	@rm -f $(@D)/moved_pin.def
	@{ tail -n 1 $(@D)/layout.log; echo "the copy with $(PINS_MOVED) moved by $(PINS_SHIFT_UM) um failed as it must"; } > $@.new
	@mv $@.new $@

# Write the table of release 1.1 again, for a change of the table's format only
RELEASE_1_1_DEF ?= $(BUILD)/eco1/flow/6_final.def

pins-table:
	$(PYTHON_EXE) tests/pins/pin_table.py $(RELEASE_1_1_DEF) --out $(PINS_TABLE) \
	  --source "the final DEF of release 1.1 (commit 0ed9f8a), the routed layout of its ECO" \
	  --command "make pins-table RELEASE_1_1_DEF=$(RELEASE_1_1_DEF)"
