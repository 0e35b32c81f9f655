# Fafnir-ILKRX stage rules

include tools/flow.mk
include tools/route.mk

BUILD ?= build/ilkrx
ORFS_WORK := $(abspath $(BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/ilkrx/base
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/ilkrx/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/ilkrx/base
FLOW_SDC ?= constraints/func_a.sdc
MODES ?= func_a func_b shift
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
PYTHON ?= python3

# Cells that no stage may use
# Flops are kept to those with a scan twin, and clock gates to those in the RTL.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* ICG*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
  ILKRX_FLOW=$(abspath flow) ILKRX_NETLIST=$(abspath $(BUILD)/1_synth.v) ILKRX_SDC=$(abspath $(FLOW_SDC)) \
  DONT_USE_CELLS='$(DONT_USE)' ILKRX_CTS_ARGS='$(ILKRX_CTS_ARGS)' ILKRX_ECO_HOLD_ARGS='$(ILKRX_ECO_HOLD_ARGS)'

.PHONY: synth floorplan place cts route final check-floorplan check-floorplan-bad gds-time-bad rx-pin-compare FORCE
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.def
place: $(BUILD)/3_place.def
cts: $(BUILD)/4_cts.def
route: $(BUILD)/5_route.def
final: $(BUILD)/final/ilkrx.def

# Stage keys
# A key holds the hashes of a stage's inputs and settings. It is rewritten only when these change, so a stage runs
# again when an input's content changes, never for its date alone.
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl tools/flow.mk $(wildcard constraints/*.sdc)
FLOORPLAN_INPUTS = $(BUILD)/1_synth.v flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/scan_cells.tcl \
  flow/scan_swap.tcl flow/macros.tcl flow/columns.tcl flow/tapcell.tcl flow/pdn.tcl flow/supply_pins.tcl $(FLOW_SDC) constraints/ilkrx.sdc
PLACE_INPUTS = $(BUILD)/2_floorplan.def flow/config.mk flow/scan_cells.tcl flow/scan_stitch.tcl flow/place_repair.tcl flow/report_timing.tcl \
  $(FLOW_SDC) constraints/ilkrx.sdc
CTS_INPUTS = $(BUILD)/3_place.def flow/config.mk tools/route.mk flow/pre_cts.tcl flow/post_cts.tcl flow/clock_tree.tcl flow/port_buffer.tcl \
  flow/mode_report.tcl flow/timing_summary.tcl $(FLOW_SDC) constraints/func_b.sdc constraints/shift.sdc \
  constraints/ilkrx.sdc
ROUTE_INPUTS = $(BUILD)/4_cts.def flow/config.mk tools/route.mk flow/pre_global_route.tcl flow/port_buffer.tcl flow/eco_common.tcl flow/shift_hold_eco.tcl flow/setup_eco.tcl \
  $(FLOW_SDC) constraints/shift.sdc constraints/ilkrx.sdc
FINAL_INPUTS = $(BUILD)/5_route.def flow/config.mk flow/final_report.tcl flow/mode_report.tcl flow/timing_summary.tcl \
  scripts/gds_fixed_time.py \
  $(FLOW_SDC) constraints/func_b.sdc constraints/shift.sdc constraints/ilkrx.sdc

define write_key
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(THREADS) $(DONT_USE) $(tool_versions)$(if $(ILKRX_RX_PIN_ORDER), rx-order=$(ILKRX_RX_PIN_ORDER))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "key: $(notdir $@) changed"; fi
endef

$(BUILD)/synth.key: FORCE
	$(call write_key,$(SYNTH_INPUTS))
$(BUILD)/floorplan.key: $(BUILD)/1_synth.v FORCE
	$(call write_key,$(FLOORPLAN_INPUTS))
$(BUILD)/place.key: $(BUILD)/2_floorplan.def FORCE
	$(call write_key,$(PLACE_INPUTS))
$(BUILD)/cts.key: $(BUILD)/3_place.def FORCE
	$(call write_key,$(CTS_INPUTS))
$(BUILD)/route.key: $(BUILD)/4_cts.def FORCE
	$(call write_key,$(ROUTE_INPUTS))
$(BUILD)/final.key: $(BUILD)/5_route.def FORCE
	$(call write_key,$(FINAL_INPUTS))

# Timing summary of each mode: $(call mode_reports,database,stage,spef)
define mode_reports
	@for mode in $(MODES); do \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/mode_report.tcl) RUN_LOG_NAME_STEM=$(2)_report_$$mode \
	    ILKRX_REPORT_ODB=$(1) ILKRX_REPORT_SDC=constraints/$$mode.sdc ILKRX_REPORT_SPEF=$(3) \
	    ILKRX_REPORT=$(abspath $(BUILD)/reports/$(2)_timing_$$mode.rpt) > /dev/null \
	  || { tail -20 $(ORFS_LOGS)/$(2)_report_$$mode.log; exit 1; }; \
	  echo "$(2) timing, $$mode:"; sed -n '/wns_ps/,$$p' $(BUILD)/reports/$(2)_timing_$$mode.rpt; \
	done
endef

# Synthesis
$(BUILD)/1_synth.v: $(BUILD)/synth.key
	@mkdir -p $(BUILD)/reports
	printf '%s\n' $(RTL_FILES) > $(BUILD)/rtl_files.txt
	$(call synth_command,ilkrx,$(BUILD)/rtl_files.txt,$(FLOW_SDC),$@,$(BUILD)/reports) > $(BUILD)/reports/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/reports/synth.log; exit 1; }
	@grep '^synth:' $(BUILD)/reports/synth.log

# Floorplan: size, pins, scan swap, macros, taps and power grid
$(BUILD)/2_floorplan.def: $(BUILD)/floorplan.key
	@mkdir -p $(ORFS_RESULTS)
	cp $(BUILD)/1_synth.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $(BUILD)/2_floorplan.odb
	ILKRX_ODB=$(BUILD)/2_floorplan.odb ILKRX_DEF=$@ $(pnr_command) flow/write_def.tcl > $(BUILD)/reports/2_write_def.log 2>&1
	@grep -h '^\(floorplan\|macros\|pins\|scan swap\):' $(ORFS_LOGS)/2_*.log

# Placement with scan stitching after global placement
$(BUILD)/3_place.def: $(BUILD)/place.key
	$(ORFS) do-place
	cp $(ORFS_RESULTS)/3_place.odb $(BUILD)/3_place.odb
	cp $(ORFS_REPORTS)/ilkrx_timing.rpt $(BUILD)/reports/3_place_timing.rpt
	ILKRX_ODB=$(BUILD)/3_place.odb ILKRX_DEF=$@ $(pnr_command) flow/write_def.tcl > $(BUILD)/reports/3_write_def.log 2>&1
	@grep -h '^scan stitch:' $(ORFS_LOGS)/3_*.log
	@cat $(BUILD)/reports/3_place_timing.rpt

# Clock tree, then timing repair against the built tree
$(BUILD)/4_cts.def: $(BUILD)/cts.key
	$(ORFS) do-cts
	cp $(ORFS_RESULTS)/4_cts.odb $(BUILD)/4_cts.odb
	ILKRX_ODB=$(BUILD)/4_cts.odb ILKRX_DEF=$@ $(pnr_command) flow/write_def.tcl > $(BUILD)/reports/4_write_def.log 2>&1
	@grep -h '^clock tree:' $(ORFS_LOGS)/4_1_cts.log
	$(call mode_reports,4_cts.odb,4_cts,)

# Global and detailed routing
$(BUILD)/5_route.def: $(BUILD)/route.key
	rm -f $(ORFS_REPORTS)/congestion*.rpt $(BUILD)/reports/5_congestion*.rpt
	$(ORFS) do-5_1_grt do-5_2_route
	$(ORFS) run RUN_SCRIPT=$(abspath flow/shift_hold_eco.tcl) RUN_LOG_NAME_STEM=5_2_shift_hold_eco > /dev/null \
	  || { tail -20 $(ORFS_LOGS)/5_2_shift_hold_eco.log; exit 1; }
	@grep -h '^shift eco:' $(ORFS_LOGS)/5_2_shift_hold_eco.log
	$(ORFS) run RUN_SCRIPT=$(abspath flow/setup_eco.tcl) RUN_LOG_NAME_STEM=5_2_setup_eco > /dev/null \
	  || { tail -20 $(ORFS_LOGS)/5_2_setup_eco.log; exit 1; }
	@grep -h '^setup eco:' $(ORFS_LOGS)/5_2_setup_eco.log
	cp $(ORFS_RESULTS)/5_2_route.odb $(BUILD)/5_route.odb
	@grep -h -A12 'Final congestion report' $(ORFS_LOGS)/5_1_grt.log | tee $(BUILD)/reports/5_congestion_summary.rpt
	@for report in $(ORFS_REPORTS)/congestion*.rpt; do \
	  [ -e $$report ] && cp $$report $(BUILD)/reports/5_$$(basename $$report); done; true
	cp $(ORFS_REPORTS)/5_route_drc.rpt $(BUILD)/reports/5_route_drc.rpt
	cp $(ORFS_REPORTS)/5_2_shift_hold_eco_drc.rpt $(BUILD)/reports/5_shift_hold_eco_drc.rpt
	cp $(ORFS_REPORTS)/5_2_setup_eco_drc.rpt $(BUILD)/reports/5_setup_eco_drc.rpt
	cp $(ORFS_REPORTS)/drt_antennas.log $(BUILD)/reports/5_antennas.rpt
	@grep -h 'Number of violations' $(ORFS_LOGS)/5_2_route.log | tail -1
	@grep -h 'ANT-000[12]' $(ORFS_LOGS)/5_2_route.log | tail -2
	@for report in 5_route_drc 5_shift_hold_eco_drc 5_setup_eco_drc; do \
	  test ! -s $(BUILD)/reports/$$report.rpt || { echo "route: router violations in $(BUILD)/reports/$$report.rpt"; exit 1; }; done
	ILKRX_ODB=$(BUILD)/5_route.odb ILKRX_DEF=$@ $(pnr_command) flow/write_def.tcl > $(BUILD)/reports/5_write_def.log 2>&1

# Fill, final reports and GDS
$(BUILD)/final/ilkrx.def: $(BUILD)/final.key
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	@mkdir -p $(BUILD)/final
	cp $(ORFS_RESULTS)/6_final.odb $(BUILD)/final/ilkrx.odb
	cp $(ORFS_RESULTS)/6_final.v $(BUILD)/final/ilkrx.v
	cp $(ORFS_RESULTS)/6_final.gds $(BUILD)/final/ilkrx.gds
	$(PYTHON) scripts/gds_fixed_time.py $(BUILD)/final/ilkrx.gds
	cp $(ORFS_RESULTS)/6_final.spef $(BUILD)/final/ilkrx.spef
	cp $(ORFS_REPORTS)/6_timing_summary.rpt $(BUILD)/reports/6_timing_summary.rpt
	$(call mode_reports,6_final.odb,6_final,$(ORFS_RESULTS)/6_final.spef)
	cp $(ORFS_RESULTS)/6_final.def $@

# Floorplan and scan targets
check-floorplan: $(BUILD)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $< --config flow/config.mk

# Show that the check fails on a floorplan that breaks the targets
check-floorplan-bad:
	! $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --config flow/config.mk

# Show that the time stamp rewrite fails on a cut GDS
gds-time-bad: $(BUILD)/final/ilkrx.def
	@mkdir -p build/gds_time
	head -c 100000 $(BUILD)/final/ilkrx.gds > build/gds_time/cut.gds
	! $(PYTHON) scripts/gds_fixed_time.py build/gds_time/cut.gds

# Placement figures of the rx pin order: run it in a build of each order, for example
# make rx-pin-compare BUILD=build/rx_beat ILKRX_RX_PIN_ORDER=beat
rx-pin-compare: $(BUILD)/3_place.def
	$(ORFS) run RUN_SCRIPT=$(abspath flow/rx_pin_compare.tcl) RUN_LOG_NAME_STEM=3_rx_pin_compare \
	  ILKRX_REPORT=$(abspath $(BUILD)/reports/3_rx_pin_compare.rpt) > /dev/null \
	  || { tail -20 $(ORFS_LOGS)/3_rx_pin_compare.log; exit 1; }
	cat $(BUILD)/reports/3_rx_pin_compare.rpt
