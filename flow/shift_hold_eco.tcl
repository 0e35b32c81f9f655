# Shift-mode repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(ILKRX_FLOW)/eco_common.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Time shift mode alone against the built tree
# A session of its own keeps the functional port delays out of this repair. The only shift-mode hold pass before
# this one ran on placed wires, and routing took up to 47 ps of its margin.
set ::clock_tree_built 1
read_sdc $::env(ILKRX_SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the routed wires for both corners
set spef $::env(RESULTS_DIR)/5_2_shift_hold_eco.spef
eco_read_parasitics $spef
report_worst_slack -min -digits 1
set before [eco_note_cells $block]

# Repair slew and load on the scan enable and test mode trees
# Every mode holds scan_en and scan_mode by case analysis, and timing gives a held net no slew, so no repair saw
# these trees: a rebuffering INVx1 drove 21 scan enables at 342 ps, over the 320 ps limit. They are let go for
# this repair alone.
global_route -start_incremental
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 1 $test_controls

# Add hold buffers
repair_timing -hold -hold_margin $::env(ILKRX_SHIFT_ECO_HOLD_MARGIN) {*}$::env(ILKRX_ECO_HOLD_ARGS) -verbose
detailed_placement

# Take the wires off every net whose cells were added, moved or resized, so that the router draws them again
eco_open_touched_nets $block $before "shift eco"
global_route -end_incremental

# Route the new and opened nets
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_shift_hold_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_2_shift_hold_eco_antennas.log

# Read the routed result again
eco_read_parasitics $spef
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/5_2_route.odb
