# Hand-off views of the routed database

source [file join [file dirname [info script]] views_load.tcl]
set step [views_setting HANDOFF_STEP]
set out [open [views_setting VIEWS_OUT] w]

# Physical views: abstract, netlists, parasitics
if {$step eq "physical"} {
  views_read_design
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  puts $out "die [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]"

  # Count ports, cells and signal nets for the read-back checks
  set signal_ports 0
  set supply_ports 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      incr supply_ports
    } else {
      incr signal_ports
    }
  }
  puts $out "ports $signal_ports $supply_ports"

  # Leave cells without logic pins out of the routed netlist, since they have no timing view
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal_pins [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
      }]
      if {![llength $signal_pins]} {
        lappend physical_only [$master getName]
      }
    }
  }
  set all_cells [llength [$block getInsts]]
  set logic_cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $physical_only} {
      incr logic_cells
    }
  }
  puts $out "cells $all_cells $logic_cells"

  set signal_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
      incr signal_nets
    }
  }
  puts $out "nets $signal_nets"

  # Write the abstract with every used layer blocked
  write_abstract_lef -bloat_occupied_layers [views_setting HANDOFF_LEF]
  puts "handoff: abstract written"

  # Write the routed netlist, and the one with supplies and physical cells for the top's LVS
  write_verilog -remove_cells $physical_only [views_setting HANDOFF_NETLIST]
  write_verilog -include_pwr_gnd [views_setting HANDOFF_PG_NETLIST]
  puts "handoff: netlists written"

  # Extract the routed wires
  # The kit's rules hold one RC model, so the slow and the fast file are the same extraction.
  source [views_setting VIEWS_SET_RC]
  define_process_corner -ext_model_index 0 rc
  extract_parasitics -ext_model_file [views_setting VIEWS_RCX_RULES]
  foreach spef [views_setting HANDOFF_SPEFS] {
    write_spef $spef
  }
  puts "handoff: parasitics written"
}

# Timing model and constraints of one mode at one corner
if {$step eq "timing"} {
  foreach library [views_setting VIEWS_LIBS] {
    read_liberty $library
  }
  views_read_design
  source [views_setting VIEWS_SET_RC]
  read_spef [views_setting VIEWS_SPEF]

  # Hold back the input drivers while the model is written
  # The timer counts a port's driving cell into every arc of the model, so the top's own driver would count twice.
  rename set_driving_cell handoff_set_driving_cell
  set ::handoff_drivers {}
  proc set_driving_cell {args} {
    lappend ::handoff_drivers $args
  }
  set ::clock_tree_built 1
  read_sdc [views_setting VIEWS_SDC]
  set_propagated_clock [all_clocks]
  set mode [views_setting VIEWS_MODE]
  set corner [views_setting VIEWS_CORNER]
  write_timing_model -library_name ilkrx_${mode}_${corner} -cell_name ilkrx [views_setting HANDOFF_LIB]
  puts "handoff: timing model written"

  # Put the drivers back for the constraints as signed off
  rename set_driving_cell {}
  rename handoff_set_driving_cell set_driving_cell
  foreach call $::handoff_drivers {
    set_driving_cell {*}$call
  }
  if {![llength $::handoff_drivers]} {
    error "handoff: the constraints set no driving cell"
  }
  write_sdc -no_timestamp [views_setting HANDOFF_SDC]

  # Record the clock arrivals that the port budgets count from, and the worst slacks
  foreach clock [all_clocks] {
    puts $out "latency [get_name $clock] [format %.3f [mean_clock_arrival [get_name $clock]]]"
  }
  foreach {direction port} [views_setting HANDOFF_PROBES] {
    set paths [find_timing_paths -$direction [get_ports $port] -path_delay max]
    if {![llength $paths]} {
      error "handoff: no path $direction $port"
    }
    puts $out "port $direction $port [format %.3f [get_property [lindex $paths 0] slack]]"
  }
  puts $out "slack setup [format %.3f [worst_slack -max]]"
  puts $out "slack hold [format %.3f [worst_slack -min]]"
}

puts $out "end"
close $out
