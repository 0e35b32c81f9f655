# Linked-list store unit testbench

UNIT_LLIST_BUILD := build/llist
UNIT_LLIST_FILES := tests/unit/llist/files.f
UNIT_LLIST_SEEDS := 1 2 3
UNIT_LLIST_WARN := -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL

.PHONY: unit-llist unit-llist-lint unit-llist-verilator unit-llist-poppy unit-llist-faults

unit-llist: unit-llist-lint unit-llist-verilator unit-llist-poppy unit-llist-faults

# Lint the store at the smallest and largest channel counts
unit-llist-lint:
	@for chans in 16 64 96; do \
	  echo "unit-llist: lint NUM_CHAN=$$chans"; \
	  verilator --lint-only -Wall -Wno-DECLFILENAME -GNUM_CHAN=$$chans \
	    --top-module linked_list $$(grep -v '_tb.sv' $(UNIT_LLIST_FILES)) || exit 1; \
	done

# Build once with assertions, then run each seed
unit-llist-verilator:
	@mkdir -p $(UNIT_LLIST_BUILD)
	@echo "unit-llist: verilator build"
	@verilator --binary --timing --assert -j 4 $(UNIT_LLIST_WARN) --top-module linked_list_tb \
	  -f $(UNIT_LLIST_FILES) -Mdir $(UNIT_LLIST_BUILD)/verilator -o linked_list_tb \
	  > $(UNIT_LLIST_BUILD)/verilator_build.log 2>&1 || (tail -20 $(UNIT_LLIST_BUILD)/verilator_build.log; exit 1)
	@for seed in $(UNIT_LLIST_SEEDS); do \
	  echo "unit-llist: verilator seed $$seed"; \
	  $(UNIT_LLIST_BUILD)/verilator/linked_list_tb +seed=$$seed \
	    > $(UNIT_LLIST_BUILD)/verilator_$$seed.log 2>&1; \
	  grep -E '^(PASS|FAIL|ERROR)|FIGURE|passed' $(UNIT_LLIST_BUILD)/verilator_$$seed.log; \
	  grep -q '^13 passed, 0 failed' $(UNIT_LLIST_BUILD)/verilator_$$seed.log || exit 1; \
	done

# Four-state run from unknown register and memory contents
unit-llist-poppy:
	@mkdir -p $(UNIT_LLIST_BUILD)
	@for seed in $(UNIT_LLIST_SEEDS); do \
	  echo "unit-llist: poppy seed $$seed"; \
	  poppy sim -f $(UNIT_LLIST_FILES) --top linked_list_tb --seed $$seed --threads 4 \
	    +seed=$$seed > $(UNIT_LLIST_BUILD)/poppy_$$seed.log 2>&1; \
	  grep -E '^(PASS|FAIL|ERROR)|FIGURE|passed' $(UNIT_LLIST_BUILD)/poppy_$$seed.log; \
	  grep -q '^13 passed, 0 failed' $(UNIT_LLIST_BUILD)/poppy_$$seed.log || exit 1; \
	done

# Show that the bench fails on broken stores: each sed script edits a copy of one unit
# (named by the script) and the four-state run of that copy must fail
UNIT_LLIST_FAULTS := $(wildcard tests/unit/llist/faults/*.sed)

unit-llist-faults:
	@command -v poppy > /dev/null || (echo "unit-llist: the simulator is missing"; exit 1)
	@for script in $(UNIT_LLIST_FAULTS); do \
	  name=$$(basename $$script .sed); unit=$${name%%.*}; \
	  dir=$(UNIT_LLIST_BUILD)/faults/$$name; \
	  rm -rf $$dir; mkdir -p $$dir/rtl; \
	  for file in $$(grep '^rtl/' $(UNIT_LLIST_FILES)); do cp $$file $$dir/rtl/; done; \
	  sed -i -f $$script $$dir/rtl/$$unit.sv; \
	  if cmp -s $$dir/rtl/$$unit.sv rtl/$$unit.sv; then echo "unit-llist: $$name did not apply"; exit 1; fi; \
	  sed "s|^rtl/|$$dir/rtl/|" $(UNIT_LLIST_FILES) > $$dir/files.f; \
	  echo "unit-llist: fault $$name, the run must fail"; \
	  if poppy sim -f $$dir/files.f --top linked_list_tb --seed 1 --threads 4 +seed=1 \
	      > $$dir/poppy.log 2>&1; then \
	    echo "unit-llist: fault $$name was not caught"; exit 1; \
	  fi; \
	  grep -q '^ERROR' $$dir/poppy.log || (echo "unit-llist: fault $$name did not run"; exit 1) || exit 1; \
	  echo "unit-llist: fault $$name caught, $$(grep -c '^ERROR' $$dir/poppy.log) errors, first:"; \
	  grep -m 1 '^ERROR' $$dir/poppy.log; \
	done
