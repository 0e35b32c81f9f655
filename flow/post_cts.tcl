# Constraints after the clock tree

# Read the constraints again with the tree built, so that the port delays refer to the mean arrival of the real
# tree, then repair timing on that basis.
set ::clock_tree_built 1
read_sdc $::env(ILKRX_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
