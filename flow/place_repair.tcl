# Setup repair after placement

# Repair setup on the placed estimate, then legalize again. The placed timing summary
# then shows what the logic reaches once sized, as the stages after the tree will see it.
# The detailed placement step loads no don't-use list of its own
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(ILKRX_FLOW)/report_timing.tcl
