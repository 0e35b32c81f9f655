# Testbench runs in Verilator and Poppy

SIM_DIR ?= build/tb
SIM_THREADS ?= 4
SIM_PERIOD_NS ?= 0.67796

SIM_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIM_MACROS = $(wildcard tb/macros/*.v)
SIM_BENCH = model/ilkrx_ref.sv tb/ilkrx_tb.sv
SIM_INCLUDES = tb/ilkrx_tests.svh

# Kit cells that the RTL instantiates, read as libraries
SIM_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS = $(wildcard $(SIM_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)

# Each run is TEST:SEED, taken from the bench's plusargs in design.json
SIM_RUNS ?= $(shell python3 -c "import json, re; print(' '.join(':'.join(re.findall(r'\+(?:test|seed)=(\S+)', p)) for p in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: sim sim-build sim-four-state

# Verilator build and runs
SIM_BINARY = $(SIM_DIR)/obj/Vilkrx_tb

$(SIM_BINARY): $(SIM_RTL) $(SIM_MACROS) $(SIM_BENCH) $(SIM_INCLUDES) design.json
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal --top-module ilkrx_tb -Itb \
	  --output-split-cfuncs 2000 $(addprefix -v ,$(SIM_CELLS)) \
	  $(SIM_MACROS) $(SIM_RTL) $(SIM_BENCH) -Mdir $(SIM_DIR)/obj > $(SIM_DIR)/verilator_build.log 2>&1 \
	  || (tail -20 $(SIM_DIR)/verilator_build.log; exit 1)

sim-build: $(SIM_BINARY)

sim: $(SIM_BINARY)
	@status=0; \
	for run in $(SIM_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  log=$(SIM_DIR)/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_BINARY) +test=$$test +seed=$$seed +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  printf '%-14s %6.2f s  exit %d  %s\n' $$test $$(echo "$$end - $$start" | bc) $$code "$${last:-no verdict}"; \
	  case "$$code $$last" in "0 BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# Poppy, four-state, one run at a time
sim-four-state: $(SIM_RTL) $(SIM_MACROS) $(SIM_BENCH) $(SIM_INCLUDES)
	mkdir -p $(SIM_DIR)/poppy
	@status=0; \
	for run in $(SIM_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  log=$(SIM_DIR)/poppy/$$test.log; \
	  start=$$(date +%s.%N); \
	  poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy/cache \
	    --top ilkrx_tb -I tb $(addprefix -v ,$(SIM_CELLS)) \
	    $(SIM_MACROS) $(SIM_RTL) $(SIM_BENCH) --seed $$seed \
	    +test=$$test +seed=$$seed +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  printf '%-14s %6.2f s  exit %d  %s\n' $$test $$(echo "$$end - $$start" | bc) $$code "$${last:-no verdict}"; \
	  case "$$code $$last" in "0 BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status
