# Hand-off views of the routed block

HANDOFF_DIR ?= build/handoff
HANDOFF_GDS ?= $(BUILD)/final/ilkrx.gds
# Name the last commit that changed the layout's inputs, so that views rebuilt later carry the same header
HANDOFF_INPUTS = rtl constraints flow design.json tools/synth.tcl tools/flow.mk tools/route.mk
HANDOFF_SOURCE = commit $(shell git log -1 --format=%h -- $(HANDOFF_INPUTS) 2>/dev/null || echo unknown)
PINS_SOURCE = $(HANDOFF_SOURCE)
handoff_command = $(PYTHON) scripts/handoff.py $(VIEWS_TIMING) --db $(VIEWS_DB) --gds $(HANDOFF_GDS) \
  --out-dir $(HANDOFF_DIR) --source '$(HANDOFF_SOURCE)'

.PHONY: handoff handoff-views handoff-bad handoff-bad-views handoff-commit top-trial top-trial-bad

# Run four sessions of two threads side by side
# The thread count goes to a make of its own, since the stage keys hold the flow's.
HANDOFF_THREADS ?= 2
handoff: $(BUILD)/final/ilkrx.def
	$(MAKE) --no-print-directory handoff-views THREADS=$(HANDOFF_THREADS)
	$(MAKE) --no-print-directory top-trial TRIAL_BLOCK_LEF=$(HANDOFF_DIR)/lef/ilkrx.lef

handoff-views:
	$(handoff_command)

# Copy the views that are committed
handoff-commit:
	@test -f $(HANDOFF_DIR)/manifest.json || { echo "handoff-commit: run make handoff first"; exit 1; }
	mkdir -p views
	cp $(HANDOFF_DIR)/lef/ilkrx.lef $(HANDOFF_DIR)/lib/ilkrx_*.lib views/

# Read bad copies of each view back, and expect each to fail for its own reason
HANDOFF_BAD = $(HANDOFF_DIR)/bad
# $(call handoff_expect_failure,KIND=FILE,log,reason)
define handoff_expect_failure
	@$(handoff_command) --check $(1) > $(2) 2>&1; status=$$?; tail -4 $(2); \
	if [ $$status -eq 0 ]; then echo "handoff-bad: the read-back passed $(1)"; exit 1; fi; \
	grep -q '$(3)' $(2) || { echo "handoff-bad: no '$(3)' in $(2)"; exit 1; }
endef

handoff-bad:
	$(MAKE) --no-print-directory handoff-bad-views THREADS=$(HANDOFF_THREADS)

handoff-bad-views:
	@test -f $(HANDOFF_DIR)/manifest.json || { echo "handoff-bad: run make handoff first"; exit 1; }
	@mkdir -p $(HANDOFF_BAD)
	head -c 1000000 $(HANDOFF_DIR)/gds/ilkrx.gds > $(HANDOFF_BAD)/cut.gds
	$(call handoff_expect_failure,gds=$(HANDOFF_BAD)/cut.gds,$(HANDOFF_BAD)/gds.log,gds: .* cannot be read)
	sed -f tests/cases/handoff_lef_narrow.sed $(HANDOFF_DIR)/lef/ilkrx.lef > $(HANDOFF_BAD)/narrow.lef
	$(call handoff_expect_failure,lef=$(HANDOFF_BAD)/narrow.lef,$(HANDOFF_BAD)/lef.log,lef: size)
	sed -f tests/cases/handoff_lef_pins_covered.sed $(HANDOFF_DIR)/lef/ilkrx.lef > $(HANDOFF_BAD)/pins_covered.lef
	$(call handoff_expect_failure,lef=$(HANDOFF_BAD)/pins_covered.lef,$(HANDOFF_BAD)/lef_covered.log,supply pin shapes lie under)
	sed 's/pin("qm_ready")/pin("qm_ready_n")/' $(HANDOFF_DIR)/lib/ilkrx_func_a_slow.lib > $(HANDOFF_BAD)/renamed.lib
	$(call handoff_expect_failure,lib_func_a_slow=$(HANDOFF_BAD)/renamed.lib,$(HANDOFF_BAD)/lib.log,renamed.lib: no path from qm_ready)
	awk -v add=183 -f tests/cases/handoff_lib_latency_twice.awk $(HANDOFF_DIR)/lib/ilkrx_shift_slow.lib > $(HANDOFF_BAD)/latency_twice.lib
	$(call handoff_expect_failure,lib_shift_slow=$(HANDOFF_BAD)/latency_twice.lib,$(HANDOFF_BAD)/lib_latency.log,path to scan_out.0. has)
	grep -v 'qm_ready' $(HANDOFF_DIR)/sdc/ilkrx_func_a_top.sdc > $(HANDOFF_BAD)/top_no_qm_ready.sdc
	$(call handoff_expect_failure,top_func_a=$(HANDOFF_BAD)/top_no_qm_ready.sdc,$(HANDOFF_BAD)/top.log,no path from qm_ready)
	sed '0,/^ *[A-Za-z0-9_]*_ASAP7_75t_[RLS]* /s//  MISSING_CELL /' $(HANDOFF_DIR)/netlist/ilkrx.v > $(HANDOFF_BAD)/unknown_cell.v
	$(call handoff_expect_failure,netlist=$(HANDOFF_BAD)/unknown_cell.v,$(HANDOFF_BAD)/netlist.log,sessions failed)
	sed 's/\.VDD(VDD)/.VDD(VDD_open)/' $(HANDOFF_DIR)/netlist/ilkrx_pg.v > $(HANDOFF_BAD)/no_vdd.v
	$(call handoff_expect_failure,pg_netlist=$(HANDOFF_BAD)/no_vdd.v,$(HANDOFF_BAD)/pg_netlist.log,pg_netlist: supply pins)
	sed 's/-period 677.9600/-period 600.0000/' $(HANDOFF_DIR)/sdc/ilkrx_func_a_slow.sdc > $(HANDOFF_BAD)/fast_core.sdc
	$(call handoff_expect_failure,sdc_func_a_slow=$(HANDOFF_BAD)/fast_core.sdc,$(HANDOFF_BAD)/sdc.log,setup slack)
	awk '/^\*D_NET/ { count++ } count < 2000' $(HANDOFF_DIR)/spef/ilkrx_slow.spef > $(HANDOFF_BAD)/cut.spef
	$(call handoff_expect_failure,spef_slow=$(HANDOFF_BAD)/cut.spef,$(HANDOFF_BAD)/spef.log,drivers without parasitics)
	head -c 1000000 $(HANDOFF_DIR)/db/ilkrx.odb > $(HANDOFF_BAD)/cut.odb
	$(call handoff_expect_failure,db=$(HANDOFF_BAD)/cut.odb,$(HANDOFF_BAD)/db.log,sessions failed)
	@echo "handoff-bad: every read-back failed as expected"

# Top-level grid trial: the abstract in a die 10.8 um larger on each side, under the chip's M8 and M9 grid at the
# widest landing pitch and the offset of the integration notes
config_value = $(lastword $(shell grep -E '^export $(1) \??=' flow/config.mk))
TRIAL_DIR ?= build/top_trial
TRIAL_BLOCK_LEF ?= views/ilkrx.lef
top_trial = mkdir -p $(2) && TRIAL_DIR=$(2) TRIAL_BLOCK_LEF=$(1) \
  TRIAL_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  TRIAL_CELL_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  TRIAL_MARGIN=10.8 TRIAL_M8_WIDTH=0.8 TRIAL_PITCH=$(call config_value,ILKRX_LANDING_PITCH) \
  TRIAL_OFFSET=$(call config_value,ILKRX_LANDING_OFFSET) $(pnr_command) scripts/top_trial.tcl

top-trial:
	@echo "top-trial: $(TRIAL_BLOCK_LEF)"
	$(call top_trial,$(TRIAL_BLOCK_LEF),$(TRIAL_DIR)) > $(TRIAL_DIR).log 2>&1 \
	  || { grep 'top trial' $(TRIAL_DIR).log | tail -8; exit 1; }
	@grep 'top trial' $(TRIAL_DIR).log

# Show that the trial fails on release 1.0's abstract (supply pins on M6) and on an abstract with one VDD pin shape
# moved off its landing site
# $(call top_trial_expect_failure,lef,dir,reason)
define top_trial_expect_failure
	@echo "top-trial-bad: $(1) must fail with '$(3)'"
	@if $(call top_trial,$(1),$(2)) > $(2).log 2>&1; then \
	  tail -4 $(2).log; echo "top-trial-bad: FAIL, the trial passed"; exit 1; fi
	@grep 'top trial' $(2).log | tail -3
	@grep -q '$(3)' $(2).log || { echo "top-trial-bad: FAIL, no '$(3)' in $(2).log"; exit 1; }
endef

top-trial-bad:
	@mkdir -p $(TRIAL_DIR)_bad
	$(call top_trial_expect_failure,tests/cases/abstract_release_1_0.lef,$(TRIAL_DIR)_bad/release_1_0,FAIL)
	awk -f tests/cases/abstract_vdd_site_moved.awk views/ilkrx.lef > $(TRIAL_DIR)_bad/vdd_site_moved.lef
	$(call top_trial_expect_failure,$(TRIAL_DIR)_bad/vdd_site_moved.lef,$(TRIAL_DIR)_bad/vdd_site_moved,gets no via)
	@echo "top-trial-bad: PASS, the trial failed on both bad abstracts"
