# Functional setup repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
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
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_setup_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note every cell, where it stands and what it is
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Size and buffer the failing paths, then hold the result at both corners
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ILKRX_SETUP_ECO_MARGIN) -skip_pin_swap -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(ILKRX_SHIFT_ECO_HOLD_MARGIN) {*}$::env(ILKRX_ECO_HOLD_ARGS) -verbose
detailed_placement

# Take the wires off every net whose cells were added, moved or resized
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "setup eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets to route again"
global_route -end_incremental

# Route the opened nets and time the result
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_setup_eco_drc.rpt -verbose 1
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/5_2_route.odb
