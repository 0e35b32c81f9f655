# Fafnir-ILKRX flow settings

# Design
export ILKRX_FLOW ?= $(abspath $(dir $(DESIGN_CONFIG)))
export ILKRX_SDC ?= $(abspath $(ILKRX_FLOW)/../constraints/func_a.sdc)
export ILKRX_SHIFT_SDC ?= $(abspath $(ILKRX_FLOW)/../constraints/shift.sdc)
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
# Each rx word enters level with its elastic-buffer macro (macro), or the words follow the beat (beat). Pins of one
# group stand this many M4 tracks apart.
export ILKRX_RX_PIN_ORDER ?= macro
export ILKRX_RX_PIN_TRACKS = 4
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
export POST_PDN_TCL = $(ILKRX_FLOW)/supply_pins.tcl
# M7 strap pairs (um), VDD and VSS 0.072 apart. One pair every 5.4 um keeps the drop within the block's share when
# fed only at the landing sites; one every 10.8 um gave 2.33%. The first strap's centre lies this far from the
# core's west edge. V6 cuts stand 0.078 um apart (0.046 um spacing).
export ILKRX_M7_WIDTH ?= 0.288
export ILKRX_M7_PITCH ?= 5.4
export ILKRX_M7_OFFSET = 1.036
export ILKRX_V6_CUT_PITCH = 0.078 0.078
# Landing sites of the chip's M8 straps (um from the die's south edge): VDD at the offset and every pitch after it,
# VSS half a pitch above. Each pin shape is this tall.
export ILKRX_LANDING_PITCH ?= 10.8
export ILKRX_LANDING_OFFSET ?= 5.4
export ILKRX_LANDING_HEIGHT = 1.0

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(ILKRX_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(ILKRX_FLOW)/place_repair.tcl
export ILKRX_CORE_CHAINS = 14

# Timing corners
# Repair after the tree works on the slow and the fast corner together. The SRAMs have only a typical view, so it
# stands in both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The slew and capacitance margins (%) cover the gap between the router's estimate and extraction.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
# The shift-mode hold pass after the tree works on placed wires. Routing took up to 47 ps of its margin, so it keeps
# 50 ps, and the repair on the routed database mends what is left.
export ILKRX_SHIFT_HOLD_MARGIN = 50
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree
# Timing repair waits for the hook, which reads the constraints again against the built tree.
export PRE_CTS_TCL = $(ILKRX_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(ILKRX_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# LVT buffers keep the core tree under its 380 ps target, which RVT buffers missed by 40 ps. The skew bound is in ps.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export ILKRX_CLOCK_SKEW = 60
# The elastic buffer's write clocks (wclk) are fed one buffer above their nearest rx leaf: fed at the leaf's own
# input they came up to 30 ps after the rx registers, and the rx skew reached 61 ps. The core SRAMs lie among their
# registers and stay at leaf depth: lifted, they came 30 ps early.
export ILKRX_SRAM_CLOCK_LIFT = wclk=1
# Every SRAM clock pin gets the largest tree buffer. A copy of its leaf's BUFx4 took 68 ps into a bank's clock pin,
# and the banks came last on the core tree (376 ps).
export ILKRX_SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(ILKRX_CTS_ARGS)

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(ILKRX_FLOW)/pre_global_route.tcl
# The shift-mode hold repair on the routed database buffers every end under this margin (ps). Sign-off's extraction
# read the worst shift-mode hold path 10 to 13 ps below the flow's.
export ILKRX_SHIFT_ECO_HOLD_MARGIN = 20
# The functional setup repair on the routed database mends ends under this margin (ps). Sign-off's extraction read
# setup 2.3 ps better than the flow's on route-16i.
export ILKRX_SETUP_ECO_MARGIN = 5
export ILKRX_ECO_HOLD_ARGS
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# Finishing
export POST_FINAL_REPORT_TCL = $(ILKRX_FLOW)/final_report.tcl
