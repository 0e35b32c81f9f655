# Routed database for the hand-off views

# Read a value that the check passes in the environment
proc views_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
  return $::env($name)
}

# Read the database, from an .odb or from a DEF with its LEFs
proc views_read_design {} {
  set database [views_setting VIEWS_DB]
  if {![file exists $database]} {
    error "views: no database $database"
  }
  switch -glob -- $database {
    *.odb {
      read_db $database
    }
    *.def {
      foreach lef [views_setting VIEWS_LEFS] {
        read_lef $lef
      }
      read_def $database
    }
    default {
      error "views: $database is neither an .odb nor a DEF"
    }
  }
  puts "views: read $database"
}

# Load the corner's libraries, the database, the mode's constraints and the parasitics
proc views_load_timing {} {
  foreach library [views_setting VIEWS_LIBS] {
    read_liberty $library
  }
  views_read_design

  # Read the constraints against the built tree, as the flow does after clock tree synthesis
  set ::clock_tree_built 1
  read_sdc [views_setting VIEWS_SDC]
  set_propagated_clock [all_clocks]
  source [views_setting VIEWS_SET_RC]

  # Take the flow's SPEF where there is one, else extract the routed wires, else estimate placed ones
  set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : ""}]
  if {$spef ne ""} {
    read_spef $spef
    set ::views_parasitics "spef"
  } elseif {[views_routed]} {
    extract_parasitics -for_timing -ext_model_file [views_setting VIEWS_RCX_RULES]
    set ::views_parasitics "extracted"
  } else {
    # The tree step estimates clock wires on M5, where the upper levels of the tree are routed.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set ::views_parasitics "placement"
  }
  puts "views: parasitics $::views_parasitics"
}

# Tell whether any signal net has routed wires
proc views_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# List the masters of the macros
proc views_macro_masters {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend names [[$inst getMaster] getName]
    }
  }
  return [lsort -unique $names]
}

# List the clocks that reach a pin
proc views_pin_clocks {pin} {
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

# Give the loads of the net on a pin or port
proc views_loads {object} {
  set net [get_nets -quiet -of_objects $object]
  if {![llength $net]} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# Give the driver of the net on a pin, or an empty list for a port
proc views_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}
