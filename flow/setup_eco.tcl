# Functional setup repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(ILKRX_FLOW)/eco_common.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Time the main functional mode against the built tree and the routed wires of both corners
# Routing can take a few ps from paths that the repair after the tree left at its margin. This pass mends only
# ends that miss the margin here, and checks hold at both corners afterwards.
set ::clock_tree_built 1
read_sdc $::env(ILKRX_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/5_2_setup_eco.spef
eco_read_parasitics $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set before [eco_note_cells $block]

# Size and buffer the failing paths, then hold the result at both corners
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ILKRX_SETUP_ECO_MARGIN) -skip_pin_swap -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(ILKRX_SHIFT_ECO_HOLD_MARGIN) {*}$::env(ILKRX_ECO_HOLD_ARGS) -verbose
detailed_placement

# Take the wires off every net whose cells were added, moved or resized
eco_open_touched_nets $block $before "setup eco"
global_route -end_incremental

# Route the opened nets and time the result
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_setup_eco_drc.rpt -verbose 1
eco_read_parasitics $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/5_2_route.odb
