# Hand-off views of the routed database

ifndef pnr_command
include tools/flow.mk
endif

BUILD ?= build/ilkrx
PYTHON ?= python3
VIEWS_DB ?= $(BUILD)/final/ilkrx.odb
VIEWS_DIR ?= build/views
VIEWS_MAX_UTILIZATION ?= 70
VIEWS_JOBS ?= 4
VIEWS_THREADS ?= 1

# Read the libraries and LEFs from the flow's own settings, once, on first use
# MAKEFLAGS is cleared so that this project's command-line variables stay out of the flow's make.
VIEWS_FLOW_SETTINGS = MAKEFLAGS= MAKELEVEL= $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(VIEWS_DIR))/orfs
views_flow_setting = $(eval $(1) := $$(shell $(VIEWS_FLOW_SETTINGS) print-$(2) | sed 's/^$(2): //'))$($(1))
VIEWS_SLOW_LIBS = $(call views_flow_setting,VIEWS_SLOW_LIBS,SLOW_LIB_FILES)
VIEWS_FAST_LIBS = $(call views_flow_setting,VIEWS_FAST_LIBS,FAST_LIB_FILES)
VIEWS_TECH_LEF = $(call views_flow_setting,VIEWS_TECH_LEF,TECH_LEF)
VIEWS_CELL_LEFS = $(call views_flow_setting,VIEWS_CELL_LEFS,SC_LEF)
VIEWS_MACRO_LEFS = $(call views_flow_setting,VIEWS_MACRO_LEFS,ADDITIONAL_LEFS)
VIEWS_LEFS = $(VIEWS_TECH_LEF) $(VIEWS_CELL_LEFS) $(VIEWS_MACRO_LEFS)
VIEWS_SET_RC = $(call views_flow_setting,VIEWS_SET_RC,SET_RC_TCL)
VIEWS_RCX_RULES = $(call views_flow_setting,VIEWS_RCX_RULES,RCX_RULES)

# Take the SPEF beside the database unless one is named
VIEWS_SPEF ?=

VIEWS_SESSION = --pnr '$(pnr_command)' --lefs '$(VIEWS_LEFS)' --jobs $(VIEWS_JOBS)
VIEWS_TIMING = $(VIEWS_SESSION) --slow-libs '$(VIEWS_SLOW_LIBS)' --fast-libs '$(VIEWS_FAST_LIBS)' \
  --set-rc $(VIEWS_SET_RC) --rcx-rules $(VIEWS_RCX_RULES)
check_clock_trees = $(PYTHON) scripts/check_clock_trees.py $(VIEWS_TIMING) --db $(1) --spef '$(2)' --out-dir $(3) \
  --source '$(HANDOFF_SOURCE)'
check_cell_usage = $(PYTHON) scripts/check_cell_usage.py $(VIEWS_SESSION) --db $(1) --out-dir $(2) \
  --max-utilization $(VIEWS_MAX_UTILIZATION)
check_gray_skew = $(PYTHON) scripts/check_gray_skew.py $(VIEWS_TIMING) --db $(1) --spef '$(2)' --out-dir $(3)

.PHONY: views views-clocks views-cells views-gray views-bad
views views-clocks views-cells views-gray views-bad: THREADS = $(VIEWS_THREADS)

# Run all three views, each to its end, before the verdict
views:
	@status=0; \
	$(call check_clock_trees,$(VIEWS_DB),$(VIEWS_SPEF),$(VIEWS_DIR)) || status=1; \
	$(call check_cell_usage,$(VIEWS_DB),$(VIEWS_DIR)) || status=1; \
	$(call check_gray_skew,$(VIEWS_DB),$(VIEWS_SPEF),$(VIEWS_DIR)) || status=1; \
	if [ $$status -ne 0 ]; then echo "views: FAIL"; exit 1; fi; echo "views: PASS"

views-clocks:
	@$(call check_clock_trees,$(VIEWS_DB),$(VIEWS_SPEF),$(VIEWS_DIR))

views-cells:
	@$(call check_cell_usage,$(VIEWS_DB),$(VIEWS_DIR))

views-gray:
	@$(call check_gray_skew,$(VIEWS_DB),$(VIEWS_SPEF),$(VIEWS_DIR))

# The insertion table of the integration notes
.PHONY: insertion-doc insertion-doc-check
insertion-doc: views-clocks
	cp $(VIEWS_DIR)/clock_trees.rst doc/insertion.rst

# Check the committed table against the last clock tree view
insertion-doc-check:
	@test -f $(VIEWS_DIR)/clock_trees.rst || { echo "insertion-doc-check: FAIL, run make views first"; exit 1; }
	@# Compare all but the first line, which names the commit of the layout
	@tail -n +2 doc/insertion.rst > $(VIEWS_DIR)/clock_trees.rst.committed; tail -n +2 $(VIEWS_DIR)/clock_trees.rst > $(VIEWS_DIR)/clock_trees.rst.built
	@cmp -s $(VIEWS_DIR)/clock_trees.rst.committed $(VIEWS_DIR)/clock_trees.rst.built || { \
	  diff doc/insertion.rst $(VIEWS_DIR)/clock_trees.rst | head -20; \
	  echo "insertion-doc-check: FAIL, doc/insertion.rst differs from the routed database; renew it with make insertion-doc"; \
	  exit 1; }
	@echo "insertion-doc-check: PASS, doc/insertion.rst matches the routed database"

# Run each view on a bad copy of the routed DEF, and expect it to fail for its own reason
# The copies keep every net, so the SPEF beside the database still fits them.
VIEWS_BAD = $(VIEWS_DIR)/bad
VIEWS_BAD_DEF ?= $(basename $(VIEWS_DB)).def
VIEWS_BAD_SPEF ?= $(wildcard $(basename $(VIEWS_DB)).spef)

# Expect a command to fail and to give the reason: $(call expect_failure,command,log,reason)
define expect_failure
	@$(1) > $(2) 2>&1; status=$$?; cat $(2); \
	if [ $$status -eq 0 ]; then echo "views-bad: the check passed $(notdir $(2))"; exit 1; fi; \
	grep -q '$(3)' $(2) || { echo "views-bad: no '$(3)' in $(2)"; exit 1; }
endef

views-bad:
	@test -f $(VIEWS_BAD_DEF) || { echo "views-bad: no DEF $(VIEWS_BAD_DEF)"; exit 1; }
	@mkdir -p $(VIEWS_BAD)
	sed -f tests/cases/views_rvt_clock_buffers.sed $(VIEWS_BAD_DEF) > $(VIEWS_BAD)/rvt_clock_buffers.def
	$(call expect_failure,$(call check_clock_trees,$(VIEWS_BAD)/rvt_clock_buffers.def,$(VIEWS_BAD_SPEF),$(VIEWS_BAD)/clocks) \
	  --modes func_a --corners slow,$(VIEWS_BAD)/clocks.log,FAIL func_a slow core: insertion)
	sed -f tests/cases/views_slvt_half_core.sed $(VIEWS_BAD_DEF) > $(VIEWS_BAD)/slvt_half_core.def
	$(call expect_failure,$(call check_cell_usage,$(VIEWS_BAD)/slvt_half_core.def,$(VIEWS_BAD)/cells),$(VIEWS_BAD)/cells.log,FAIL SLVT)
	@grep -q 'FAIL utilization' $(VIEWS_BAD)/cells.log || { echo "views-bad: no utilization failure"; exit 1; }
	sed -f tests/cases/views_gray_falling_edge.sed $(VIEWS_BAD_DEF) > $(VIEWS_BAD)/gray_falling_edge.def
	$(call expect_failure,$(call check_gray_skew,$(VIEWS_BAD)/gray_falling_edge.def,$(VIEWS_BAD_SPEF),$(VIEWS_BAD)/gray) \
	  --modes func_a,$(VIEWS_BAD)/gray.log,FAIL func_a u_elastic_buffer.u_capture.write_gray: bus skew)
	@echo "views-bad: every check failed as expected"
