# Tool commands for synthesis and place-and-route

THREADS ?= 8

SYNTH_TOOL ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)

# Synthesis: $(call synth_command,top,source list,sdc,netlist,report folder)
synth_command = $(SYNTH_TOOL) tools/synth.tcl top=$(1) files=$(2) sdc=$(3) netlist=$(4) reports=$(5) threads=$(THREADS)

# A batch session of the layout tool, for the flow's own scripts
pnr_command = $(PNR_EXE) -exit -no_init -threads $(THREADS)

# Tool versions, for the stage keys
tool_versions = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(PNR_EXE) -version 2>&1 | head -1)
