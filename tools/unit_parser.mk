# Parser and cutter unit testbench

UNIT_PARSER_BUILD := build/parser
UNIT_PARSER_FILES := tests/unit/parser/files.f
UNIT_PARSER_CHANS := 16 64 96

.PHONY: unit-parser unit-parser-verilator unit-parser-poppy unit-parser-faults

unit-parser: unit-parser-verilator unit-parser-poppy unit-parser-faults

# Build each channel count, then run from zeros and from two random starts
unit-parser-verilator:
	@mkdir -p $(UNIT_PARSER_BUILD)
	@for chans in $(UNIT_PARSER_CHANS); do \
	  echo "unit-parser: verilator NUM_CHAN=$$chans"; \
	  verilator --binary --timing -j 4 --timescale 1ps/1fs -Wno-fatal --x-assign unique \
	    --x-initial unique -GNUM_CHAN=$$chans --top-module parser_tb -f $(UNIT_PARSER_FILES) \
	    -Mdir $(UNIT_PARSER_BUILD)/verilator_$$chans -o parser_tb \
	    > $(UNIT_PARSER_BUILD)/verilator_$$chans.build.log 2>&1 || exit 1; \
	  for seed in 0 1 2; do \
	    $(UNIT_PARSER_BUILD)/verilator_$$chans/parser_tb +verilator+rand+reset+$$((seed ? 2 : 0)) \
	      +verilator+seed+$$((seed + 1)) +seed=$$((seed + 1)) > $(UNIT_PARSER_BUILD)/verilator_$${chans}_$$seed.log 2>&1; \
	    grep -E 'PASS|FAIL|capacity' $(UNIT_PARSER_BUILD)/verilator_$${chans}_$$seed.log | grep -v '^BENCH'; \
	    grep -q '^BENCH PASS' $(UNIT_PARSER_BUILD)/verilator_$${chans}_$$seed.log || exit 1; \
	  done; \
	done

# Run in four states from unknown register contents
unit-parser-poppy:
	@mkdir -p $(UNIT_PARSER_BUILD)
	@for chans in $(UNIT_PARSER_CHANS); do \
	  echo "unit-parser: poppy NUM_CHAN=$$chans"; \
	  poppy sim -f $(UNIT_PARSER_FILES) --top parser_tb --timescale 1ps/1fs -G NUM_CHAN=$$chans \
	    --seed 1 --threads 4 +seed=7 > $(UNIT_PARSER_BUILD)/poppy_$$chans.log 2>&1; \
	  grep -E 'PASS|FAIL' $(UNIT_PARSER_BUILD)/poppy_$$chans.log | grep -v '^BENCH'; \
	  grep -q '^BENCH PASS' $(UNIT_PARSER_BUILD)/poppy_$$chans.log || exit 1; \
	done

# Show that the comparison fails on bad inputs: a lost mark, a wrong byte count and
# a reference that misses CRC24 errors must each end in BENCH FAIL.
unit-parser-faults: unit-parser-verilator
	@echo "unit-parser: fault runs, each must fail"
	@for fault in mark bytes crc; do \
	  $(UNIT_PARSER_BUILD)/verilator_64/parser_tb +seed=1 +fault=$$fault \
	    > $(UNIT_PARSER_BUILD)/fault_$$fault.log 2>&1; \
	  grep -q '^BENCH FAIL' $(UNIT_PARSER_BUILD)/fault_$$fault.log || { echo "fault $$fault passed"; exit 1; }; \
	done
	@! poppy sim -f $(UNIT_PARSER_FILES) --top parser_tb --timescale 1ps/1fs --seed 1 --threads 4 \
	  +seed=1 +fault=bytes > $(UNIT_PARSER_BUILD)/fault_bytes_poppy.log 2>&1
	@grep -q '^BENCH FAIL' $(UNIT_PARSER_BUILD)/fault_bytes_poppy.log
	@echo "unit-parser: every fault run failed as it should"
