# Rx side unit testbench

UNIT_RX_BUILD := build/rx
UNIT_RX_FILES := tests/unit/rx/files.f
UNIT_RX_FLAGS := --timescale 1ps/1fs --top rx_unit_tb

.PHONY: unit-rx unit-rx-verilator unit-rx-poppy

unit-rx: unit-rx-verilator unit-rx-poppy

# Build once with random start values, then run from zeros and from two random seeds
unit-rx-verilator:
	mkdir -p $(UNIT_RX_BUILD)
	verilator --binary --timing -j 4 --timescale 1ps/1fs -Wno-fatal --x-assign unique \
	  --x-initial unique --top-module rx_unit_tb -f $(UNIT_RX_FILES) \
	  -Mdir $(UNIT_RX_BUILD)/verilator -o rx_unit_tb
	for seed in 0 1 2; do \
	  $(UNIT_RX_BUILD)/verilator/rx_unit_tb +verilator+rand+reset+$$((seed ? 2 : 0)) \
	    +verilator+seed+$$((seed + 1)) | tee $(UNIT_RX_BUILD)/verilator_$$seed.log; \
	  grep -q '^BENCH PASS' $(UNIT_RX_BUILD)/verilator_$$seed.log || exit 1; \
	done

# Run in four states from unknown contents, then from all ones in the rx pointers
unit-rx-poppy:
	mkdir -p $(UNIT_RX_BUILD)
	poppy sim -f $(UNIT_RX_FILES) $(UNIT_RX_FLAGS) --seed 1 --threads 4 \
	  | tee $(UNIT_RX_BUILD)/poppy.log
	grep -q '^BENCH PASS' $(UNIT_RX_BUILD)/poppy.log
	poppy sim -f $(UNIT_RX_FILES) $(UNIT_RX_FLAGS) --seed 2 --threads 4 --two-state=1 \
	  --two-state-module elastic_buffer | tee $(UNIT_RX_BUILD)/poppy_ones.log
	grep -q '^BENCH PASS' $(UNIT_RX_BUILD)/poppy_ones.log
