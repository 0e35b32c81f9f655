# Timing summary of one mode

source $::env(ILKRX_FLOW)/timing_summary.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ILKRX_REPORT_ODB)

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(ILKRX_REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Take extracted parasitics where there are some, else estimate placed wires as the tree step does
if {[info exists ::env(ILKRX_REPORT_SPEF)] && $::env(ILKRX_REPORT_SPEF) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ILKRX_REPORT_SPEF)
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

write_timing_summary $::env(ILKRX_REPORT) "$::ilkrx_mode, $::env(ILKRX_REPORT_ODB)"
puts "timing summary in $::env(ILKRX_REPORT)"
