# Equivalence check of the last netlist against the RTL

EQUIV_TOOL ?= eqcheck
REF_TOOL ?= gatesyn
EQUIV_DIR := build/equiv
EQUIV_WALL_S ?= 1200
EQUIV_THREADS ?= 4
EQUIV_MACROS := fakeregfile_64x64 fakeram7_256x256 fakeram7_256x32
EQUIV_CLOCKS := core_clk rx_clk_a rx_clk_b apb_clk scan_clk

# Pick the netlist: the routed database, else the placed one, else synthesis
# The source is named by its real path, so make never runs the flow's own rule for it.
EQUIV_ODB ?= $(BUILD)/final/ilkrx.odb
EQUIV_SOURCE := $(or $(realpath $(EQUIV_ODB)),$(realpath $(BUILD)/3_place.odb),$(realpath $(BUILD)/1_synth.v),$(EQUIV_ODB))

# Synthesis stages guide the search
# Without them the placed netlist ended with no answer after 860 s, and with them it was proved in 50 s.
# Stale stages only slow the search, because the checker believes nothing in them. The folder is named, not
# searched for, since in a clean build synthesis writes it during the same make run.
EQUIV_STAGES ?= $(BUILD)/reports/stages

# Slow corner libraries, as in synthesis
EQUIV_LIB_DIR := $(realpath $(FLOW_HOME)/platforms/asap7/lib/NLDM)
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SIMPLE AO OA INVBUF SEQ,\
  $(firstword $(sort $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))) \
  $(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

equiv_comma := ,
equiv_space := $(subst x, ,x)
equiv_quoted = '$(subst $(equiv_space),'$(equiv_comma) ',$(strip $(1)))'

# Job file: $(call equiv_job,candidate,output name)
# The scan chains are held off by scan_en and scan_mode, and scan_out is taken off both sides.
# Several clocks need control_rule off, so glitches on clocks and resets and the crossings are not checked here.
# The RTL reads some arrays past their ends, where it gives x, so an x of the RTL may match any value.
define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/$(1)', 'in/ref.v.boxes']
verilog_design1_top: 'ilkrx'
verilog_design2_top: 'ilkrx'
liberty_files: [$(call equiv_quoted,$(EQUIV_LIBS))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [$(call equiv_quoted,$(EQUIV_CLOCKS))]
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
budget_wall_s: $(EQUIV_WALL_S)
threads: $(EQUIV_THREADS)
report_json: '$(2).json'
log_file: '$(2).log'
hints: ['in/stages']
endef

# Run a job in the real folder: $(call equiv_run,output name,expected exit code)
# The checker refuses a path through a link and inputs in its working folder, so it runs in the real
# build folder with its inputs one level below.
define equiv_run
@rm -rf $(EQUIV_DIR)/in/stages
@test -d $(EQUIV_STAGES) || { echo "$(1): FAIL, no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
@cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
@cd -P $(EQUIV_DIR) && start=$$(date +%s) && \
	  { $(EQUIV_TOOL) --config $(1).job > $(1).out 2>&1; code=$$?; } ; \
	  echo "$(1): exit $$code after $$(( $$(date +%s) - start )) s"; \
	  grep -h 'Verdict:' $(1).out | tail -1; \
	  { test $$code -eq $(2) && grep -q 'Verdict: .*(exit $(2))' $(1).out; } \
	  || { echo "$(1): FAIL, see $(EQUIV_DIR)/$(1).log"; exit 1; }
endef

.PHONY: equiv equiv-bad equiv-force

$(EQUIV_DIR)/in:
	@mkdir -p $@

# Input keys
# A key changes only when the names or contents of its inputs change, so a switch of RTL or netlist is seen
# whatever the file dates.
define equiv_key
	@{ $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(EQUIV_DIR)/ref.key: equiv-force | $(EQUIV_DIR)/in
	$(call equiv_key,sha256sum $(RTL_FILES) tools/equiv.mk)

$(EQUIV_DIR)/source.key: equiv-force | $(EQUIV_DIR)/in
	$(call equiv_key,echo $(EQUIV_SOURCE))

equiv-force:

# Write the reference
# scan_out is tied low in the RTL and carries the chains in the netlist, so it is left out.
$(EQUIV_DIR)/in/ref.v: $(EQUIV_DIR)/ref.key
	@echo "equiv: writing the reference from $(words $(RTL_FILES)) RTL files"
	@$(REF_TOOL) ref --top ilkrx --threads $(EQUIV_THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --blackbox ,$(EQUIV_MACROS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/findings.txt -o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref.out 2>&1 \
	  || { cat $(EQUIV_DIR)/ref.out; exit 1; }

# Take the netlist from the database, or from synthesis before placement
$(EQUIV_DIR)/ilkrx.v: $(EQUIV_SOURCE) $(EQUIV_DIR)/source.key
	@echo "equiv: netlist from $<"
	@case "$<" in \
	  *.odb) ILKRX_ODB=$< ILKRX_NETLIST=$@ $(PNR_EXE) -exit -no_init -threads $(EQUIV_THREADS) flow/write_netlist.tcl > $(EQUIV_DIR)/write_netlist.out 2>&1 \
	           || { cat $(EQUIV_DIR)/write_netlist.out; exit 1; } ;; \
	  *) cp $< $@ ;; \
	esac

# Take scan_out off the netlist
EQUIV_STRIP_PORT := s/,\s*scan_out\b(?=\s*\))|\bscan_out\s*,\s*// or die "no scan_out in the port list\n"; \
  s/^(\s*)output(\s*\[[^\]]*\])?(\s*scan_out\s*;)/$$1wire$$2$$3/m or die "no scan_out output\n";
$(EQUIV_DIR)/in/net.v: $(EQUIV_DIR)/ilkrx.v
	@perl -0777 -pe '$(EQUIV_STRIP_PORT)' $< > $@

# Break one gate
# The buffer or inverter that drives apb_pslverr changes to the other, so the port is inverted. A gate deep in the
# logic ended the check with no answer instead of a difference, which shows less.
EQUIV_BREAK_GATE := @lines = <>; \
  ($$port) = grep { $$lines[$$_] =~ /\.Y\(apb_pslverr\)/ } 0 .. $$\#lines or die "nothing drives apb_pslverr\n"; \
  $$head = $$port; \
  $$head-- until $$lines[$$head] =~ /^\s*\S+\s+\S+\s*\(/; \
  $$lines[$$head] =~ s/^(\s*)(BUF|INV)x\w+?_(ASAP7_75t_[A-Z]+)(\s+)(\S+)/$$1 . ($$2 eq "BUF" ? "INVx3" : "BUFx2") . "_$$3$$4$$5"/e \
    or die "apb_pslverr is driven by $$lines[$$head]"; \
  print STDERR "equiv-bad: $$5 changed from $$2 to ", ($$2 eq "BUF" ? "INV" : "BUF"), "\n"; \
  print @lines;
$(EQUIV_DIR)/in/bad.v: $(EQUIV_DIR)/in/net.v
	@perl -e '$(EQUIV_BREAK_GATE)' $< > $@

$(EQUIV_DIR)/equiv.job: equiv-force | $(EQUIV_DIR)/in
	$(file >$@,$(call equiv_job,net.v,equiv))

$(EQUIV_DIR)/equiv-bad.job: equiv-force | $(EQUIV_DIR)/in
	$(file >$@,$(call equiv_job,bad.v,equiv-bad))

# Prove the netlist equal to the RTL
equiv: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/equiv.job
	@echo "equiv: proving $(EQUIV_SOURCE) against the RTL"
	$(call equiv_run,equiv,0)

# Show that the check finds one broken gate
# Only exit 1 counts: no answer, or a refused input, would not show that the fault was found.
equiv-bad: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/bad.v $(EQUIV_DIR)/equiv-bad.job
	@echo "equiv-bad: checking a netlist with one gate changed"
	$(call equiv_run,equiv-bad,1)
