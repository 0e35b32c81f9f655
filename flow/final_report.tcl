# Final timing at each corner

source $::env(ILKRX_FLOW)/timing_summary.tcl

# Read the extracted parasitics for each corner
# The stock report reads them once, which leaves the fast corner's hold a few ps off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
write_timing_summary $::env(REPORTS_DIR)/6_timing_summary.rpt "[file rootname [file tail $::env(ILKRX_SDC)]], 6_final.odb"
puts "timing summary in $::env(REPORTS_DIR)/6_timing_summary.rpt"
