# Shift-mode hold after global routing

# Repair hold under the shift constraints on the routed estimate
# The stock repair at global route times func_a alone, and its hold repair moves the wires that the shift pass
# after the tree had covered. The margin of that pass stands here too.
read_sdc $::env(ILKRX_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(ILKRX_SHIFT_HOLD_MARGIN) -verbose

# Route the nets that the repair changed
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# Return to the functional constraints and write the guides again
read_sdc $::env(ILKRX_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
