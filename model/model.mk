# Murphi models

MODEL_SRC := model
MODEL_OUT := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
RUMUR := rumur
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off --colour off
MODEL_CFLAGS := -std=c11 -O2 -mcx16

MODELS := burst pipeline

# Rule switches cleared by the counterexample runs, one run per entry
BURST_CASES := CRC_ENDS_ALL RESET_ENDS_ALL RESET_ENDS_ALL+DRAIN_CRC_BAD DRAIN_CRC_BAD
PIPELINE_CASES := TAIL_WAIT MERGE

.PHONY: model counterexamples rumur-check $(MODELS:%=model-%)

model: $(MODELS:%=model-%)

$(MODEL_OUT):
	mkdir -p $@

# Install the checker from the distribution when it is missing
rumur-check:
	@if ! command -v $(RUMUR) > /dev/null; then \
	  echo "model: $(RUMUR) missing, installing the rumur package"; \
	  sudo=""; [ "$$(id -u)" -eq 0 ] || sudo=sudo; \
	  $$sudo apt-get update -q && $$sudo env DEBIAN_FRONTEND=noninteractive apt-get install -y -q rumur || exit 1; \
	fi
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found after install"; exit 1; }
	@echo "model: using $$(command -v $(RUMUR)), $$($(RUMUR) --version 2>&1 | head -1)"

# Generate and compile each verifier
$(MODEL_OUT)/%.c: $(MODEL_SRC)/%.m | $(MODEL_OUT) rumur-check
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run each verifier under the time limit
$(MODELS:%=model-%): model-%: $(MODEL_OUT)/%.bin
	@echo "model $*: running, limit $(MODEL_SECONDS) s"
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) ./$< > $(MODEL_OUT)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E "states, .* rules fired" $(MODEL_OUT)/$*.log | sed 's/^[[:space:]]*/model $*: /'; \
	echo "model $*: wall time $$((end - start)) s"; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, over $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_OUT)/$*.log; then \
	  grep -E "failed|error" $(MODEL_OUT)/$*.log | head -5; \
	  echo "model $*: FAIL, see $(MODEL_OUT)/$*.log"; exit 1; \
	fi; \
	echo "model $*: PASS"

# Clear each switch and expect the verifier to find the counterexample
counterexamples: | $(MODEL_OUT) rumur-check
	@failed=0; \
	for entry in $(BURST_CASES:%=burst:%) $(PIPELINE_CASES:%=pipeline:%); do \
	  name=$${entry%%:*}; switches=$${entry#*:}; tag=$$name-$$(echo $$switches | tr '+' '-'); \
	  script=""; \
	  for switch in $$(echo $$switches | tr '+' ' '); do \
	    script="$$script s/^  $$switch : true;/  $$switch : false;/;"; \
	  done; \
	  sed "$$script" $(MODEL_SRC)/$$name.m > $(MODEL_OUT)/$$tag.m; \
	  $(RUMUR) $(RUMUR_FLAGS) --quiet --output $(MODEL_OUT)/$$tag.c $(MODEL_OUT)/$$tag.m || exit 1; \
	  $(CC) $(MODEL_CFLAGS) -o $(MODEL_OUT)/$$tag.bin $(MODEL_OUT)/$$tag.c -lpthread || exit 1; \
	  timeout $(MODEL_SECONDS) $(MODEL_OUT)/$$tag.bin > $(MODEL_OUT)/$$tag.log 2>&1; status=$$?; \
	  found=$$(grep -m1 -E "Assertion failed|invariant .* failed|liveness .* failed" $(MODEL_OUT)/$$tag.log | sed 's/^[[:space:]]*//; s/[^ ]*\.m:[0-9.-]*: //'); \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && [ -n "$$found" ]; then \
	    echo "counterexample $$tag: found ($$found)"; \
	  else \
	    echo "counterexample $$tag: FAIL, not found"; failed=1; \
	  fi; \
	done; \
	exit $$failed
