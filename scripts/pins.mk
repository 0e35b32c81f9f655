# Pin order of the routed block

BUILD ?= build/ilkrx
PYTHON ?= python3
PINS_DEF ?= $(BUILD)/final/ilkrx.def
PINS_DOC ?= doc/pins.rst
PINS_BAD ?= build/pins/bad
PINS_LEFS ?= $(foreach macro,fakeregfile_64x64 fakeram7_256x256,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

PINS_SOURCE ?= commit $(shell git rev-parse --short HEAD)
pin_order = $(PYTHON) scripts/pin_order.py --def $(1) --rtl rtl/ilkrx.sv $(foreach lef,$(PINS_LEFS),--lef $(lef)) \
  --source "$(PINS_SOURCE)" --out $(2)

.PHONY: pins-doc pins-doc-check pins-doc-bad

pins-doc:
	@test -f $(PINS_DEF) || { echo "pins-doc: no DEF $(PINS_DEF)"; exit 1; }
	$(call pin_order,$(PINS_DEF),$(PINS_DOC))

# Check the committed page against the routed DEF
pins-doc-check:
	@test -f $(PINS_DEF) || { echo "pins-doc-check: no DEF $(PINS_DEF)"; exit 1; }
	@mkdir -p build/pins
	$(call pin_order,$(PINS_DEF),build/pins/pins.rst)
	@# Compare all but the first line, which names the commit of the layout
	@tail -n +2 $(PINS_DOC) > build/pins/pins.rst.committed; tail -n +2 build/pins/pins.rst > build/pins/pins.rst.built
	@cmp -s build/pins/pins.rst.committed build/pins/pins.rst.built || { \
	  diff $(PINS_DOC) build/pins/pins.rst | head -20; \
	  echo "pins-doc-check: FAIL, $(PINS_DOC) differs from the routed DEF; renew it with make pins-doc"; exit 1; }
	@echo "pins-doc-check: PASS, $(PINS_DOC) matches the routed DEF"

# Expect the script to fail on a bad copy and give the reason: $(call expect_pin_failure,name,reason)
define expect_pin_failure
	@$(call pin_order,$(PINS_BAD)/$(1).def,$(PINS_BAD)/$(1).rst) > $(PINS_BAD)/$(1).log 2>&1; status=$$?; \
	cat $(PINS_BAD)/$(1).log; \
	if [ $$status -eq 0 ]; then echo "pins-doc-bad: the check passed $(1).def"; exit 1; fi; \
	grep -q '^$(2)' $(PINS_BAD)/$(1).log || { echo "pins-doc-bad: no '$(2)' in $(1).log"; exit 1; }
endef

# Run the script on copies of the DEF up to its PINS section, each spoiled in one way
# The copies keep the macros and drop every other component, which the script does not read.
pins-doc-bad:
	@test -f $(PINS_DEF) || { echo "pins-doc-bad: no DEF $(PINS_DEF)"; exit 1; }
	@mkdir -p $(PINS_BAD)
	awk '/^COMPONENTS / {section = 1; print; next} /^END COMPONENTS/ {section = 0} \
	  section && !/ fake/ {next} {print} /^END PINS/ {exit}' $(PINS_DEF) > $(PINS_BAD)/pins.def
	$(call pin_order,$(PINS_BAD)/pins.def,$(PINS_BAD)/pins.rst) > $(PINS_BAD)/pins.log 2>&1 \
	  || { cat $(PINS_BAD)/pins.log; echo "pins-doc-bad: the unchanged copy fails"; exit 1; }
	sed '/^    - rx_data\[100\] /,/FIXED/ s/FIXED ( 96 /FIXED ( 5096 /' $(PINS_BAD)/pins.def > $(PINS_BAD)/off_edge.def
	$(call expect_pin_failure,off_edge,FAIL boundary: pin rx_data\[100\])
	sed '/^    - qm_valid /,/FIXED/d' $(PINS_BAD)/pins.def > $(PINS_BAD)/deleted.def
	$(call expect_pin_failure,deleted,FAIL missing: port qm_valid)
	@grep -q '^FAIL count' $(PINS_BAD)/deleted.log || { echo "pins-doc-bad: no count failure"; exit 1; }
	sed '/^    - cal_xon\[3\] /,/FIXED/ s/FIXED ( \([0-9]*\) 204834 )/FIXED ( \1 96 )/' $(PINS_BAD)/pins.def \
	  > $(PINS_BAD)/wrong_edge.def
	$(call expect_pin_failure,wrong_edge,FAIL edge: pin cal_xon\[3\] is on the south edge)
	sed '/^    - scan_en /,/FIXED/ s/LAYER M5/LAYER M3/' $(PINS_BAD)/pins.def > $(PINS_BAD)/wrong_layer.def
	$(call expect_pin_failure,wrong_layer,FAIL layer: pin scan_en is on M3)
	sed '/^    - apb_pwdata\[7\] /,/FIXED/ s/FIXED ( \([0-9]*\) 96 )/FIXED ( 39852 96 )/' $(PINS_BAD)/pins.def \
	  > $(PINS_BAD)/overlap.def
	$(call expect_pin_failure,overlap,FAIL overlap: pins apb_paddr\[10\] and apb_pwdata\[7\])
	@grep -q '^FAIL pitch: the south edge' $(PINS_BAD)/overlap.log || { echo "pins-doc-bad: no pitch failure"; exit 1; }
	{ sed '/^END PINS/,$$d' $(PINS_BAD)/pins.def; sed -n '/^    - rx_valid /,/FIXED/p' $(PINS_BAD)/pins.def; \
	  echo 'END PINS ;'; } > $(PINS_BAD)/duplicate.def
	$(call expect_pin_failure,duplicate,FAIL duplicate: port rx_valid)
	sed '/^    - rx_valid /,/FIXED/ s/+ PORT/+ PORT + CLASS CORE/' $(PINS_BAD)/pins.def > $(PINS_BAD)/unparsed.def
	$(call expect_pin_failure,unparsed,FAIL parse: line)
	@echo "pins-doc-bad: every check failed as expected"
