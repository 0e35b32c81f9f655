# Testbench runs in Verilator and Poppy

SIM_DIR ?= build/tb
SIM_THREADS ?= 4
SIM_PERIOD_NS ?= 0.67796

SIM_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIM_MACROS = $(wildcard tb/macros/*.v)
SIM_BENCH = model/ilkrx_ref.sv tb/ilkrx_tb.sv
# Probes bound into the design, for these runs only
SIM_PROBES = tb/ilkrx_probes.sv
SIM_INCLUDES = tb/ilkrx_tests.svh

# Kit cells that the RTL instantiates, read as libraries
SIM_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS = $(wildcard $(SIM_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)

# Each run is TEST:SEED, taken from the bench's plusargs in design.json
SIM_ALL_RUNS := $(shell python3 -c "import json, re; print(' '.join(':'.join(re.findall(r'\+(?:test|seed)=(\S+)', p)) for p in json.load(open('design.json'))['bench']['plusargs']))")
SIM_RUNS ?= $(SIM_ALL_RUNS)

.PHONY: sim sim-build sim-four-state

# Verilator build and runs
SIM_BINARY = $(SIM_DIR)/obj/Vilkrx_tb

$(SIM_BINARY): $(SIM_RTL) $(SIM_MACROS) $(SIM_BENCH) $(SIM_PROBES) $(SIM_INCLUDES) design.json
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal --top-module ilkrx_tb -Itb \
	  --output-split-cfuncs 2000 $(addprefix -v ,$(SIM_CELLS)) \
	  $(SIM_MACROS) $(SIM_RTL) $(SIM_BENCH) $(SIM_PROBES) -Mdir $(SIM_DIR)/obj > $(SIM_DIR)/verilator_build.log 2>&1 \
	  || (tail -20 $(SIM_DIR)/verilator_build.log; exit 1)

sim-build: $(SIM_BINARY)

sim: $(SIM_BINARY)
	@status=0; \
	for run in $(SIM_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  log=$(SIM_DIR)/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_BINARY) +test=$$test +seed=$$seed +probes +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  printf '%-14s %6.2f s  exit %d  %s\n' $$test $$(echo "$$end - $$start" | bc) $$code "$${last:-no verdict}"; \
	  case "$$code $$last" in "0 BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# Poppy, four-state, one run at a time
sim-four-state: $(SIM_RTL) $(SIM_MACROS) $(SIM_BENCH) $(SIM_PROBES) $(SIM_INCLUDES)
	mkdir -p $(SIM_DIR)/poppy
	@status=0; \
	for run in $(SIM_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  log=$(SIM_DIR)/poppy/$$test.log; \
	  start=$$(date +%s.%N); \
	  poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy/cache \
	    --top ilkrx_tb -I tb $(addprefix -v ,$(SIM_CELLS)) \
	    $(SIM_MACROS) $(SIM_RTL) $(SIM_BENCH) $(SIM_PROBES) --seed $$seed \
	    +test=$$test +seed=$$seed +probes +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  printf '%-14s %6.2f s  exit %d  %s\n' $$test $$(echo "$$end - $$start" | bc) $$code "$${last:-no verdict}"; \
	  case "$$code $$last" in "0 BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# XOFF latency on copies of flow control whose counts reach the compare late. With
# seven more stages (9 cycles) the flow_control run must fail with the latency message
# in both simulators. With six (8 cycles) its latency check must pass at exactly 8.
XOFF_BAD_DIR = $(SIM_DIR)/xoff_bad
XOFF_BAD_SED = tests/cases/flow_control_late_count.sed
XOFF_BAD_SEED = $(word 2,$(subst :, ,$(filter flow_control:%,$(SIM_ALL_RUNS))))
xoff_bad_rtl = $(subst rtl/flow_control.sv,$(XOFF_BAD_DIR)/$(1)/flow_control.sv,$(SIM_RTL))

.PHONY: xoff-latency-bad

$(XOFF_BAD_DIR)/late7/flow_control.sv: rtl/flow_control.sv $(XOFF_BAD_SED)
	@mkdir -p $(@D)
	sed -f $(XOFF_BAD_SED) $< > $@
	@grep -q 'count_late\[LATE_STAGES - 1\]\[c\]' $@ || { echo "xoff-latency-bad: $(XOFF_BAD_SED) did not apply"; rm -f $@; exit 1; }

$(XOFF_BAD_DIR)/late6/flow_control.sv: $(XOFF_BAD_DIR)/late7/flow_control.sv
	@mkdir -p $(@D)
	sed 's/LATE_STAGES = 7;/LATE_STAGES = 6;/' $< > $@
	@grep -q 'LATE_STAGES = 6;' $@ || { echo "xoff-latency-bad: six stages did not apply"; rm -f $@; exit 1; }

$(XOFF_BAD_DIR)/late7/obj/Vilkrx_tb: $(XOFF_BAD_DIR)/late7/flow_control.sv $(SIM_RTL) $(SIM_MACROS) $(SIM_BENCH) \
  $(SIM_PROBES) $(SIM_INCLUDES)
	@echo "xoff-latency-bad: Verilator build of the copy with seven more stages"
	@mkdir -p $(@D)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal --top-module ilkrx_tb -Itb \
	  --output-split-cfuncs 2000 $(addprefix -v ,$(SIM_CELLS)) \
	  $(SIM_MACROS) $(call xoff_bad_rtl,late7) $(SIM_BENCH) $(SIM_PROBES) -Mdir $(@D) > $(XOFF_BAD_DIR)/late7/verilator_build.log 2>&1 \
	  || (tail -20 $(XOFF_BAD_DIR)/late7/verilator_build.log; exit 1)

# $(call xoff_bad_poppy,COPY): the four-state flow_control run of one copy
define xoff_bad_poppy
	@echo "xoff-latency-bad: four-state flow_control run, seed $(XOFF_BAD_SEED), of the copy $(1)"
	-@poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(XOFF_BAD_DIR)/cache \
	  --top ilkrx_tb -I tb $(addprefix -v ,$(SIM_CELLS)) \
	  $(SIM_MACROS) $(call xoff_bad_rtl,$(1)) $(SIM_BENCH) $(SIM_PROBES) --seed $(XOFF_BAD_SEED) \
	  +test=flow_control +seed=$(XOFF_BAD_SEED) +probes +period_ns=$(SIM_PERIOD_NS) > $(XOFF_BAD_DIR)/$(1)/poppy.log 2>&1
endef

# $(call xoff_bad_caught,LOG,WHAT): the run failed, and with the latency message
define xoff_bad_caught
	@verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1); \
	case "$$verdict" in \
	  "BENCH FAIL"*) ;; \
	  "") tail -5 $(1); echo "xoff-latency-bad: FAIL, $(2) gave no verdict"; exit 1 ;; \
	  *) echo "xoff-latency-bad: FAIL, $(2) passed"; exit 1 ;; \
	esac; \
	grep -q 'XOFF latency over 8 cycles' $(1) || { grep -m3 ERROR $(1); \
	  echo "xoff-latency-bad: FAIL, $(2) failed without the latency message"; exit 1; }; \
	echo "xoff-latency-bad: $(2) failed as required, $$(grep -c 'XOFF latency over 8 cycles' $(1)) late crossings, first:"; \
	grep -m1 'XOFF latency over 8 cycles' $(1); grep '^xoff latency:' $(1)
endef

xoff-latency-bad: $(XOFF_BAD_DIR)/late7/flow_control.sv $(XOFF_BAD_DIR)/late6/flow_control.sv \
  $(XOFF_BAD_DIR)/late7/obj/Vilkrx_tb
	@test -n "$(XOFF_BAD_SEED)" || { echo "xoff-latency-bad: no flow_control run in design.json"; exit 1; }
	$(call xoff_bad_poppy,late7)
	$(call xoff_bad_caught,$(XOFF_BAD_DIR)/late7/poppy.log,the four-state run with seven more stages)
	@echo "xoff-latency-bad: Verilator flow_control run, seed $(XOFF_BAD_SEED), of the copy late7"
	-@$(XOFF_BAD_DIR)/late7/obj/Vilkrx_tb +test=flow_control +seed=$(XOFF_BAD_SEED) +probes \
	  +period_ns=$(SIM_PERIOD_NS) > $(XOFF_BAD_DIR)/late7/verilator.log 2>&1
	$(call xoff_bad_caught,$(XOFF_BAD_DIR)/late7/verilator.log,the Verilator run with seven more stages)
	$(call xoff_bad_poppy,late6)
	@grep -q 'XOFF latency over 8 cycles' $(XOFF_BAD_DIR)/late6/poppy.log && { \
	  echo "xoff-latency-bad: FAIL, a latency of 8 cycles was reported as late"; exit 1; } || true
	@grep -Eq '^xoff latency: [1-9][0-9]* crossings checked, worst 8 cycles, 0 over 8' $(XOFF_BAD_DIR)/late6/poppy.log || { \
	  grep '^xoff latency:' $(XOFF_BAD_DIR)/late6/poppy.log; \
	  echo "xoff-latency-bad: FAIL, six more stages did not measure exactly 8 cycles"; exit 1; }
	@echo "xoff-latency-bad: six more stages pass the latency check at exactly 8 cycles:"
	@grep '^xoff latency:' $(XOFF_BAD_DIR)/late6/poppy.log
	@echo "xoff-latency-bad: PASS"

# Cover points on bad inputs, four-state. A copy of enqueue in which two tails never
# meet in one link memory must fail the workload and backpressure runs for hazard R3,
# and a build without the probes must fail a run that asks for them.
COVER_BAD_DIR = $(SIM_DIR)/cover_bad
COVER_BAD_SED = tests/cases/enqueue_wait_any_tails.sed
COVER_BAD_RTL = $(subst rtl/enqueue.sv,$(COVER_BAD_DIR)/enqueue.sv,$(SIM_RTL))
comma := ,

.PHONY: cover-bad

$(COVER_BAD_DIR)/enqueue.sv: rtl/enqueue.sv $(COVER_BAD_SED)
	@mkdir -p $(@D)
	sed -f $(COVER_BAD_SED) $< > $@
	@test $$(grep -c "conflict = 1'b0 &&\|!same_channel && look_has_tail\[1\]));" $@) -eq 2 \
	  || { echo "cover-bad: $(COVER_BAD_SED) did not apply"; rm -f $@; exit 1; }

# $(call cover_bad_run,TEST:SEED,LOG,FILES,MESSAGE)
define cover_bad_run
	@run=$(1); test=$${run%%:*}; seed=$${run##*:}; \
	echo "cover-bad: four-state $$test run, seed $$seed, must fail with '$(4)'"; \
	poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(COVER_BAD_DIR)/cache \
	  --top ilkrx_tb -I tb $(addprefix -v ,$(SIM_CELLS)) $(SIM_MACROS) $(3) --seed $$seed \
	  +test=$$test +seed=$$seed +probes +period_ns=$(SIM_PERIOD_NS) > $(2) 2>&1; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(2) | tail -1); \
	case "$$verdict" in \
	  "BENCH FAIL"*) ;; \
	  "") tail -5 $(2); echo "cover-bad: FAIL, the $$test run gave no verdict"; exit 1 ;; \
	  *) echo "cover-bad: FAIL, the $$test run passed"; exit 1 ;; \
	esac; \
	grep -F '$(4)' $(2) || { grep -m3 ERROR $(2); echo "cover-bad: FAIL, the $$test run failed for another reason"; exit 1; }
endef

cover-bad: $(COVER_BAD_DIR)/enqueue.sv
	$(call cover_bad_run,$(filter workload:%,$(SIM_ALL_RUNS)),$(COVER_BAD_DIR)/workload.log,\
	  $(COVER_BAD_RTL) $(SIM_BENCH) $(SIM_PROBES),hazard R3 (second cell waiting for a link memory) never reached)
	$(call cover_bad_run,$(filter backpressure:%,$(SIM_ALL_RUNS)),$(COVER_BAD_DIR)/backpressure.log,\
	  $(COVER_BAD_RTL) $(SIM_BENCH) $(SIM_PROBES),hazard R3 (second cell waiting for a link memory) never reached)
	$(call cover_bad_run,$(filter flow_control:%,$(SIM_ALL_RUNS)),$(COVER_BAD_DIR)/unbound.log,\
	  $(SIM_RTL) $(SIM_BENCH),+probes given$(comma) but the store probes are not bound)
	@echo "cover-bad: PASS"
