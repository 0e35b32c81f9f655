# Setup repair after placement

# Repair setup on the placed estimate, then legalize again. The placed timing summary
# then shows what the logic reaches once sized, as the stages after the tree will see it.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(ILKRX_FLOW)/report_timing.tcl
