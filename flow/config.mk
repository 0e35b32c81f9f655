# Fafnir-ILKRX flow settings

# Design
export ILKRX_FLOW ?= $(abspath $(dir $(DESIGN_CONFIG)))
export ILKRX_SDC ?= $(abspath $(ILKRX_FLOW)/../constraints/func_a.sdc)
export DESIGN_NAME = ilkrx
export DESIGN_NICKNAME = ilkrx
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(ILKRX_NETLIST)
export SDC_FILE = $(ILKRX_SDC)

# Libraries
# Slow corner for synthesis and placement, with every threshold. The first threshold named gives the flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ILKRX_MACROS = fakeregfile_64x64 fakeram7_256x256 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(ILKRX_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(ILKRX_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The floorplan hook sizes the core from the netlist at this utilization, so CORE_UTILIZATION stays unset.
export ILKRX_UTILIZATION = 0.62
export ILKRX_ASPECT = 1.2
export ILKRX_CORE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(ILKRX_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(ILKRX_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(ILKRX_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ILKRX_FLOW)/macros.tcl
export ILKRX_MACRO_HALO = 2.16
export MACRO_PLACE_HALO = $(ILKRX_MACRO_HALO) $(ILKRX_MACRO_HALO)
export ILKRX_BUFFER_CHANNEL = 25
export ILKRX_DATAPATH_CHANNEL = 35
export ILKRX_SKID_WIDTH = 12
export MACRO_ROWS_HALO_X = $(ILKRX_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(ILKRX_MACRO_HALO)
export TAPCELL_TCL = $(ILKRX_FLOW)/tapcell.tcl
export PDN_TCL = $(ILKRX_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(ILKRX_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(ILKRX_FLOW)/report_timing.tcl
export ILKRX_CORE_CHAINS = 14

# Clock tree
# Timing repair waits for the hook, which reads the constraints again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ILKRX_FLOW)/post_cts.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
