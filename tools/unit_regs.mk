# Register and flow-control unit testbench

UNIT_REGS_BUILD := build/regs
UNIT_REGS_FILES := tests/unit/regs/files.f
UNIT_REGS_CONFIGS := 20_1 64_1 96_1 96_2

.PHONY: unit-regs unit-regs-verilator unit-regs-poppy unit-regs-faults

unit-regs: unit-regs-verilator unit-regs-poppy unit-regs-faults

# Build each channel count and count delay, then run from zeros and from two random starts
unit-regs-verilator:
	@mkdir -p $(UNIT_REGS_BUILD)
	@for config in $(UNIT_REGS_CONFIGS); do \
	  chans=$${config%_*}; delay=$${config#*_}; \
	  echo "unit-regs: verilator NUM_CHAN=$$chans COUNT_DELAY=$$delay"; \
	  verilator --binary --timing -j 4 --timescale 1ps/1fs -Wno-fatal --x-assign unique \
	    --x-initial unique -GNUM_CHAN=$$chans -GCOUNT_DELAY=$$delay --top-module regs_unit_tb \
	    -f $(UNIT_REGS_FILES) -Mdir $(UNIT_REGS_BUILD)/verilator_$$config -o regs_unit_tb \
	    > $(UNIT_REGS_BUILD)/verilator_$$config.build.log 2>&1 || exit 1; \
	  for seed in 0 1 2; do \
	    $(UNIT_REGS_BUILD)/verilator_$$config/regs_unit_tb +verilator+rand+reset+$$((seed ? 2 : 0)) \
	      +verilator+seed+$$((seed + 1)) > $(UNIT_REGS_BUILD)/verilator_$${config}_$$seed.log 2>&1; \
	    grep -E 'passed|longest' $(UNIT_REGS_BUILD)/verilator_$${config}_$$seed.log; \
	    grep -q '^BENCH PASS' $(UNIT_REGS_BUILD)/verilator_$${config}_$$seed.log || exit 1; \
	  done; \
	done

# Run in four states from unknown register contents
unit-regs-poppy:
	@mkdir -p $(UNIT_REGS_BUILD)
	@for config in $(UNIT_REGS_CONFIGS); do \
	  chans=$${config%_*}; delay=$${config#*_}; \
	  echo "unit-regs: poppy NUM_CHAN=$$chans COUNT_DELAY=$$delay"; \
	  poppy sim -f $(UNIT_REGS_FILES) --top regs_unit_tb --timescale 1ps/1fs -G NUM_CHAN=$$chans \
	    -G COUNT_DELAY=$$delay --seed 1 --threads 4 > $(UNIT_REGS_BUILD)/poppy_$$config.log 2>&1; \
	  grep -E 'passed|longest' $(UNIT_REGS_BUILD)/poppy_$$config.log; \
	  grep -q '^BENCH PASS' $(UNIT_REGS_BUILD)/poppy_$$config.log || exit 1; \
	done

# Show that the checks fail on bad inputs: a calendar bit stuck at XON must trip the
# latency assertion, and a store slower than the flow control expects must fail the
# bench's own latency check.
unit-regs-faults: unit-regs-verilator
	@echo "unit-regs: fault runs, each must fail"
	@! $(UNIT_REGS_BUILD)/verilator_96_1/regs_unit_tb +fault=xon_stuck > $(UNIT_REGS_BUILD)/fault_xon_stuck.log 2>&1
	@grep -q 'not XOFF at the calendar' $(UNIT_REGS_BUILD)/fault_xon_stuck.log
	@! poppy sim -f $(UNIT_REGS_FILES) --top regs_unit_tb --timescale 1ps/1fs -G NUM_CHAN=96 --seed 1 \
	  --threads 4 +fault=xon_stuck > $(UNIT_REGS_BUILD)/fault_xon_stuck_poppy.log 2>&1
	@grep -q 'not XOFF at the calendar' $(UNIT_REGS_BUILD)/fault_xon_stuck_poppy.log
	@$(UNIT_REGS_BUILD)/verilator_96_1/regs_unit_tb +count_lag=4 > $(UNIT_REGS_BUILD)/fault_count_lag.log 2>&1
	@grep -q '^BENCH FAIL' $(UNIT_REGS_BUILD)/fault_count_lag.log
	@grep -q 'FAIL channel [0-9]* XOFF' $(UNIT_REGS_BUILD)/fault_count_lag.log
	@echo "unit-regs: every fault run failed as it should"
