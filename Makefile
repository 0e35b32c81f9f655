# Fafnir-ILKRX

SIGNOFF ?= signoff
CONFIG := signoff/ilkrx.toml
PYTHON ?= python3
JOBS ?= 4

include flow/flow.mk
include tools/sim.mk
include tools/equiv.mk
# The own simulation checks read the routed database
CHECK_ODB = $(BUILD)/final/ilkrx.odb
include tools/checks.mk
include scripts/views.mk
include scripts/handoff.mk
include scripts/pins.mk

.PHONY: ci ci-bench ci-flow netlist-checks lint-sizes check-bench check-slack-place check-slack check-slack-bad \
  signoff-early signoff release picture unit model unit-cells unit-cells-bad

# Continuous integration in two branches side by side
# The bench branch holds lint, the bench, its coverage and its mutants. The flow branch runs the flow to GDS at the
# flow's thread count, the slack, floorplan and scan checks, the early sign-off, the equivalence check of the routed
# netlist, the hand-off views, and every own check's bad-input case.
CI_BENCH_JOBS ?= 6
ci:
	@mkdir -p build/ci
	@echo "ci: bench branch in build/ci/bench.log, beside the flow branch"
	@{ $(MAKE) --no-print-directory ci-bench JOBS=$(CI_BENCH_JOBS) > build/ci/bench.log 2>&1; echo $$? > build/ci/bench.rc; } & \
	start=$$(date +%s); $(MAKE) --no-print-directory ci-flow; flow=$$?; \
	echo "ci: flow branch exit $$flow after $$(( $$(date +%s) - start )) s"; wait; bench=$$(cat build/ci/bench.rc); \
	echo "ci: bench branch exit $$bench after $$(( $$(date +%s) - start )) s"; tail -20 build/ci/bench.log; \
	if [ "$$flow" != 0 ] || [ "$$bench" != 0 ]; then echo "ci: FAIL (flow $$flow, bench $$bench)"; exit 1; fi; \
	echo "ci: PASS"

ci-bench: lint-sizes check-bench

ci-flow: final check-slack-place check-slack check-slack-bad signoff-early equiv check-floorplan check-floorplan-bad \
  scan-shift scan-shift-bad views-bad handoff handoff-bad top-trial-bad pins-doc-bad xcheck-bad rate-switch-pulse-bad \
  rx-clock-start-bad unit-cells-bad gds-time-bad

# The reset, rate-switch and rx clock start checks on the RTL and on the routed netlist
netlist-checks: $(CHECK_PLACED)
	$(MAKE) xcheck rate-switch-pulse rx-clock-start NETLIST=$(CHECK_PLACED)

# Lint the RTL at the smallest, planned and largest channel counts
# The kit's cell models are read in place; only warnings in the project's RTL fail.
LINT_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
lint-sizes:
	@mkdir -p build/lint
	@for channels in 16 64 96; do \
	  echo "lint: NUM_CHAN=$$channels"; \
	  verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	    --timescale 1ns/1ps --top-module ilkrx -GNUM_CHAN=$$channels \
	    $(LINT_FILES) tb/macros/*.v $(KIT_MODELS) > build/lint/lint_$$channels.log 2>&1 \
	    || { cat build/lint/lint_$$channels.log; exit 1; }; \
	  if grep -A3 '^%Warning' build/lint/lint_$$channels.log | grep -q ' rtl/'; then \
	    grep -A3 '^%Warning' build/lint/lint_$$channels.log | grep -B1 -A2 ' rtl/'; exit 1; fi; \
	done

# The bench, its coverage and its mutants on the RTL, by the sign-off command
check-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(JOBS)

# Placed slack: every negative clock must stand in the pending list
check-slack-place: $(BUILD)/3_place.def
	$(PYTHON) scripts/check_slack.py --report $(BUILD)/reports/3_place_timing.rpt --pending signoff/pending --stage place

# Routed slack of each mode at both corners: every miss must stand in the pending list
check-slack: $(BUILD)/final/ilkrx.def
	@status=0; for mode in func_a func_b shift; do \
	  $(PYTHON) scripts/check_slack.py --report $(BUILD)/reports/6_final_timing_$$mode.rpt --mode $$mode \
	    --pending signoff/pending --stage final || status=1; \
	done; exit $$status

# Show that the slack checks fail on unlisted misses
check-slack-bad:
	! $(PYTHON) scripts/check_slack.py --report tests/cases/slack_unlisted.rpt --pending tests/cases/pending_empty --stage place
	! $(PYTHON) scripts/check_slack.py --report tests/cases/final_timing_unlisted.rpt --mode shift \
	  --pending tests/cases/pending_empty --stage final

# Constraints and taps on the placed layout
signoff-early: $(BUILD)/3_place.def
	$(SIGNOFF) run $(CONFIG) --early $< --out build/signoff/early -j $(JOBS)

# Whole sign-off, outside CI: the routed layout, the project's own clock and simulation checks, the hand-off views,
# then every check of the sign-off command
signoff: final check-slack views insertion-doc-check scan-shift netlist-checks handoff pins-doc-check unit-cells
	$(SIGNOFF) run $(CONFIG) -j $(JOBS)

# Release: the same, with the release bars
release: final check-slack views insertion-doc-check scan-shift netlist-checks handoff pins-doc-check unit-cells
	$(SIGNOFF) run $(CONFIG) --release -j $(JOBS)

# Protocol models, outside CI
model:
	$(MAKE) -f model/model.mk model

# Layout pictures: placed cells by unit, and the routed wires of M5 to M7
PICTURE_MACROS = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
layout_picture = $(PYTHON) scripts/layout_picture.py --lefs $(VIEWS_LEFS) --macros $(PICTURE_MACROS)

picture: $(BUILD)/1_synth.v $(BUILD)/3_place.def $(BUILD)/final/ilkrx.def
	$(layout_picture) --view placed --def $(BUILD)/3_place.def --netlist $(BUILD)/1_synth.v \
	  --liberty $(UNIT_CELLS_LIBS) --output doc/images/ilkrx_placed.png
	$(layout_picture) --view routed --def $(BUILD)/final/ilkrx.def --output doc/images/ilkrx_routed.png

# Cells, flops and macros of each unit in the synthesized netlist
UNIT_CELLS_DIR = build/unit_cells
UNIT_CELLS_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
UNIT_CELLS_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(UNIT_CELLS_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)) \
  $(foreach macro,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'),\
  $(UNIT_CELLS_LIB_DIR)/$(macro).lib)
unit_cells = $(PYTHON) scripts/unit_cells.py --liberty $(UNIT_CELLS_LIBS) --netlist $(1) --summary $(2) --output $(3)

unit-cells: $(BUILD)/1_synth.v
	@$(call unit_cells,$<,$(BUILD)/reports/synth_summary.txt,$(UNIT_CELLS_DIR)/unit_cells.rst) \
	  --source " at commit $$(git rev-parse --short HEAD)"

# Show that the count fails on a summary one cell over and on a netlist without the burst parser
# $(call unit_cells_bad,netlist,summary,log,reason)
define unit_cells_bad
	@echo "unit-cells-bad: $(notdir $(1)) with $(notdir $(2)) must fail with '$(4)'"
	@if $(call unit_cells,$(1),$(2),$(UNIT_CELLS_DIR)/bad/table.rst) > $(3) 2>&1; then \
	  cat $(3); echo "unit-cells-bad: FAIL, the count passed"; exit 1; fi
	@grep FAIL $(3); grep -q '$(4)' $(3) || { echo "unit-cells-bad: FAIL, no '$(4)' in $(3)"; exit 1; }
endef

unit-cells-bad: $(BUILD)/1_synth.v
	@mkdir -p $(UNIT_CELLS_DIR)/bad
	awk '{ $$2 = $$2 + 1; print }' $(BUILD)/reports/synth_summary.txt > $(UNIT_CELLS_DIR)/bad/summary_one_more.txt
	$(call unit_cells_bad,$<,$(UNIT_CELLS_DIR)/bad/summary_one_more.txt,$(UNIT_CELLS_DIR)/bad/one_more.log,do not add up)
	sed 's/\\u_burst_parser\./\\u_gone./' $< > $(UNIT_CELLS_DIR)/bad/no_parser.v
	$(call unit_cells_bad,$(UNIT_CELLS_DIR)/bad/no_parser.v,$(BUILD)/reports/synth_summary.txt,\
	  $(UNIT_CELLS_DIR)/bad/no_parser.log,no cells in Burst parser)
	@echo "unit-cells-bad: PASS, the count failed on both bad inputs"

# Unit benches of each part, outside CI
unit:
	$(MAKE) -f tools/unit_rx.mk unit-rx
	$(MAKE) -f tools/unit_parser.mk unit-parser
	$(MAKE) -f tools/unit_llist.mk unit-llist
	$(MAKE) -f tools/unit_regs.mk unit-regs

# Bench probes, outside CI: every run in both simulators with the probes bound, then the
# latency and cover checks on their bad inputs
.PHONY: bench-probes

bench-probes: sim sim-four-state xoff-latency-bad cover-bad
