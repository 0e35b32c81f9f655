# Scan shift, reset and rate-switch checks in Poppy

CHECK_DIR := build/checks
CHECK_THREADS ?= 4
NETLIST ?=

ifndef pnr_command
include tools/flow.mk
endif

CHECK_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CHECK_MACROS = $(wildcard tb/macros/*.v)
CHECK_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_RTL_CELLS = $(wildcard $(CHECK_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)

# Netlist cells
# The kit models RVT cells only. LVT and SLVT cells have the same function, so their models are RVT copies
# renamed in the build folder. The physical-only cells of a routed netlist take the flow's empty modules.
CHECK_KIT_CELLS = $(CHECK_RTL_CELLS) $(CHECK_CELL_DIR)/empty.v
CHECK_VT_CELLS = $(foreach vt,L SL,$(patsubst $(CHECK_CELL_DIR)/%,$(CHECK_DIR)/cells/$(vt)_%,$(CHECK_KIT_CELLS)))
CHECK_NETLIST_CELLS = $(CHECK_KIT_CELLS) $(CHECK_VT_CELLS)

$(CHECK_DIR)/cells/L_%: $(CHECK_CELL_DIR)/%
	@mkdir -p $(dir $@)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECK_DIR)/cells/SL_%: $(CHECK_CELL_DIR)/%
	@mkdir -p $(dir $@)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Placed netlist with its scan chains
CHECK_ODB ?= $(or $(BUILD),build/ilkrx)/3_place.odb
CHECK_PLACED = $(CHECK_DIR)/ilkrx_placed.v

.PHONY: check-force
check-force:

# Key the netlist to the database's content, since the flow may copy a database with an older date
$(CHECK_DIR)/placed.key: check-force
	@test -f $(CHECK_ODB) || { echo "checks: FAIL, no placed database $(CHECK_ODB)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@sha256sum $(CHECK_ODB) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHECK_PLACED): THREADS = $(CHECK_THREADS)
$(CHECK_PLACED): $(CHECK_DIR)/placed.key
	@echo "checks: writing $@ from $(CHECK_ODB)"
	@ILKRX_ODB=$(CHECK_ODB) ILKRX_NETLIST=$@ $(pnr_command) flow/write_netlist.tcl > $(CHECK_DIR)/write_netlist.log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/write_netlist.log; rm -f $@; exit 1; }

# A netlist named by NETLIST is taken as it is, and never rebuilt by these rules
SCAN_NETLIST = $(or $(NETLIST),$(CHECK_PLACED))
check_netlist_found = test -f $(1) || { echo "$(2): FAIL, no netlist $(1)"; exit 1; }

check_poppy = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(CHECK_DIR)/cache --seed 1 -I tb
check_rtl_args = $(addprefix -v ,$(CHECK_RTL_CELLS)) $(CHECK_MACROS)
check_netlist_args = -nospecify -DNETLIST_CELLS $(addprefix -v ,$(CHECK_NETLIST_CELLS)) $(CHECK_MACROS)

# One run: $(call check_run,label,verdict word,log,simulator arguments)
# Progress lines pass through as the run goes. The run passes on exit 0 with the PASS verdict as its last verdict.
check_run = ( echo "$(1): running, log in $(3)"; \
  { $(check_poppy) $(4) 2>&1; echo $$? > $(3).exit; } | tee $(3) | grep -v 'warning'; \
  code=$$(cat $(3).exit); verdict=$$(grep -E '^$(2) (PASS|FAIL)' $(3) | tail -1); \
  if [ "$$code" = 0 ] && [ "$$verdict" = "$(2) PASS" ]; then echo "$(1): PASS"; \
  else echo "$(1): FAIL (exit $$code, $${verdict:-no verdict})"; exit 1; fi )

# One run that must fail: $(call check_bad_run,label,verdict word,log,expected message,simulator arguments)
check_bad_run = ( echo "$(1): running on the bad input, log in $(3)"; \
  { $(check_poppy) $(5) 2>&1; echo $$? > $(3).exit; } | tee $(3) | grep -v 'warning'; \
  code=$$(cat $(3).exit); verdict=$$(grep -E '^$(2) (PASS|FAIL)' $(3) | tail -1); \
  case "$$verdict" in "$(2) FAIL"*) failed=1 ;; *) failed=0 ;; esac; \
  if [ "$$code" != 0 ] && [ $$failed = 1 ] && grep -qE '$(4)' $(3); then \
    echo "$(1): PASS, the check failed on the bad input as it should"; \
  else echo "$(1): FAIL, the check did not fail as expected (exit $$code, $${verdict:-no verdict})"; exit 1; fi )

.PHONY: scan-shift scan-shift-bad xcheck xcheck-bad rate-switch-pulse rate-switch-pulse-bad rx-clock-start \
  rx-clock-start-bad

# Scan shift on a netlist
# The chain list from the netlist is compared with the lengths that the bench learns by simulation.
scan-shift: $(if $(NETLIST),,$(CHECK_PLACED)) $(CHECK_VT_CELLS)
	@$(call check_netlist_found,$(SCAN_NETLIST),scan-shift)
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/scan_chains.py --netlist $(SCAN_NETLIST) --plusargs $(CHECK_DIR)/scan_chains.f \
	  || { echo "scan-shift: FAIL, no chain list"; exit 1; }
	@$(call check_run,scan-shift,SCAN SHIFT,$(CHECK_DIR)/scan_shift.log,--top scan_shift_tb \
	  $(check_netlist_args) $(SCAN_NETLIST) tb/scan_shift_tb.sv -f $(CHECK_DIR)/scan_chains.f +chains_listed)

# A netlist with one scan input tied low must fail
scan-shift-bad: $(if $(NETLIST),,$(CHECK_PLACED)) $(CHECK_VT_CELLS)
	@$(call check_netlist_found,$(SCAN_NETLIST),scan-shift-bad)
	@mkdir -p $(CHECK_DIR)/bad
	@python3 scripts/scan_chains.py --netlist $(SCAN_NETLIST) \
	  --tie $$(grep -v '^#' tests/cases/scan_si_stuck.txt) --output $(CHECK_DIR)/bad/scan_si_stuck.v \
	  || { echo "scan-shift-bad: FAIL, bad netlist not written"; exit 1; }
	@$(call check_bad_run,scan-shift-bad,SCAN SHIFT,$(CHECK_DIR)/scan_shift_bad.log,chain 9: marker never arrived,\
	  --top scan_shift_tb $(check_netlist_args) $(CHECK_DIR)/bad/scan_si_stuck.v tb/scan_shift_tb.sv)

# Control outputs after each reset, on the RTL and on NETLIST if it is set
xcheck: $(if $(NETLIST),$(CHECK_VT_CELLS))
	@$(if $(NETLIST),$(call check_netlist_found,$(NETLIST),xcheck))
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(call check_run,xcheck rtl,XCHECK,$(CHECK_DIR)/xcheck_rtl.log,--top xcheck_tb $(check_rtl_args) \
	  $(CHECK_RTL) tb/xcheck_tb.sv) || status=1; \
	$(if $(NETLIST),$(call check_run,xcheck netlist,XCHECK,$(CHECK_DIR)/xcheck_netlist.log,--top xcheck_tb \
	  $(check_netlist_args) $(NETLIST) tb/xcheck_tb.sv) || status=1;) \
	if [ $$status = 0 ]; then echo "xcheck: PASS"; else echo "xcheck: FAIL"; exit 1; fi

# The APB target with apb_pready left out of its reset must fail
xcheck-bad:
	@mkdir -p $(CHECK_DIR)/bad
	@sed -f tests/cases/apb_pready_no_reset.sed rtl/apb_slave.sv > $(CHECK_DIR)/bad/apb_slave.sv
	@! cmp -s rtl/apb_slave.sv $(CHECK_DIR)/bad/apb_slave.sv \
	  || { echo "xcheck-bad: FAIL, the bad input changed nothing in rtl/apb_slave.sv"; exit 1; }
	@$(call check_bad_run,xcheck-bad,XCHECK,$(CHECK_DIR)/xcheck_bad.log,apb_pready is,--top xcheck_tb \
	  $(check_rtl_args) $(patsubst rtl/apb_slave.sv,$(CHECK_DIR)/bad/apb_slave.sv,$(CHECK_RTL)) tb/xcheck_tb.sv)

# Rate switch A to B to A with the rx clock watched at the mux output, on the RTL and on NETLIST if it is set
rate-switch-pulse: $(if $(NETLIST),$(CHECK_VT_CELLS))
	@$(if $(NETLIST),$(call check_netlist_found,$(NETLIST),rate-switch-pulse))
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(call check_run,rate-switch-pulse rtl,RATE SWITCH,$(CHECK_DIR)/rate_switch_rtl.log,--top rate_switch_tb \
	  $(check_rtl_args) $(CHECK_RTL) model/ilkrx_ref.sv tb/rate_switch_tb.sv) || status=1; \
	$(if $(NETLIST),$(call check_run,rate-switch-pulse netlist,RATE SWITCH,$(CHECK_DIR)/rate_switch_netlist.log,\
	  --top rate_switch_tb $(check_netlist_args) $(NETLIST) model/ilkrx_ref.sv tb/rate_switch_tb.sv) || status=1;) \
	if [ $$status = 0 ]; then echo "rate-switch-pulse: PASS"; else echo "rate-switch-pulse: FAIL"; exit 1; fi

# A clock switch that is a plain multiplexer must fail
rate-switch-pulse-bad:
	@mkdir -p $(CHECK_DIR)
	@$(call check_bad_run,rate-switch-pulse-bad,RATE SWITCH,$(CHECK_DIR)/rate_switch_bad.log,rx clock (high|low) pulse of,\
	  --top rate_switch_tb $(check_rtl_args) \
	  $(patsubst rtl/clock_switch_cell.sv,tests/cases/clock_switch_plain_mux.sv,$(CHECK_RTL)) \
	  model/ilkrx_ref.sv tb/rate_switch_tb.sv)

# Power-up with rx_clk_b held low from each start state of the rx mux interlock, on the RTL and on NETLIST if it is set
rx-clock-start: $(if $(NETLIST),$(CHECK_VT_CELLS))
	@$(if $(NETLIST),$(call check_netlist_found,$(NETLIST),rx-clock-start))
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(call check_run,rx-clock-start rtl,RX CLOCK START,$(CHECK_DIR)/rx_clock_start_rtl.log,--top rx_clock_start_tb \
	  $(check_rtl_args) $(CHECK_RTL) model/ilkrx_ref.sv tb/rx_clock_start_tb.sv) || status=1; \
	$(if $(NETLIST),$(call check_run,rx-clock-start netlist,RX CLOCK START,$(CHECK_DIR)/rx_clock_start_netlist.log,\
	  --top rx_clock_start_tb $(check_netlist_args) $(NETLIST) model/ilkrx_ref.sv tb/rx_clock_start_tb.sv) || status=1;) \
	if [ $$status = 0 ]; then echo "rx-clock-start: PASS"; else echo "rx-clock-start: FAIL"; exit 1; fi

# The interlock with its clear tied off must fail
rx-clock-start-bad:
	@mkdir -p $(CHECK_DIR)/bad
	@sed -f tests/cases/interlock_no_clear.sed rtl/rx_clock_mux.sv > $(CHECK_DIR)/bad/rx_clock_mux.sv
	@! cmp -s rtl/rx_clock_mux.sv $(CHECK_DIR)/bad/rx_clock_mux.sv \
	  || { echo "rx-clock-start-bad: FAIL, the bad input changed nothing in rtl/rx_clock_mux.sv"; exit 1; }
	@$(call check_bad_run,rx-clock-start-bad,RX CLOCK START,$(CHECK_DIR)/rx_clock_start_bad.log,all end with PSLVERR,\
	  --top rx_clock_start_tb $(check_rtl_args) \
	  $(patsubst rtl/rx_clock_mux.sv,$(CHECK_DIR)/bad/rx_clock_mux.sv,$(CHECK_RTL)) \
	  model/ilkrx_ref.sv tb/rx_clock_start_tb.sv)
