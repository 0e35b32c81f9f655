# Read-back of one hand-off view

source [file join [file dirname [info script]] views_load.tcl]
set step [views_setting HANDOFF_STEP]
set view [views_setting HANDOFF_FILE]
set out [open [views_setting VIEWS_OUT] w]
if {![file exists $view]} {
  error "handoff: no view $view"
}

# Abstract: size, pins with their layers, obstructions
if {$step eq "lef"} {
  read_lef [views_setting HANDOFF_TECH_LEF]
  read_lef $view
  set master [[ord::get_db] findMaster ilkrx]
  if {$master eq "NULL"} {
    error "handoff: $view holds no macro ilkrx"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts $out "size [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]"
  foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    puts $out "pin [$mterm getName] [$mterm getSigType] [expr {[llength $layers] ? [join $layers ,] : "-"}]"
  }
  set layers {}
  foreach shape [$master getObstructions] {
    lappend layers [[$shape getTechLayer] getName]
  }
  puts $out "obs [expr {[llength $layers] ? [join [lsort -unique $layers] ,] : "-"}]"

  # Count the supply pin shapes that an obstruction of their own layer overlaps
  set covered 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        foreach blockage [$master getObstructions] {
          if {[$blockage getTechLayer] eq [$shape getTechLayer]
              && [$blockage xMin] < [$shape xMax] && [$blockage xMax] > [$shape xMin]
              && [$blockage yMin] < [$shape yMax] && [$blockage yMax] > [$shape yMin]} {
            incr covered
            break
          }
        }
      }
    }
  }
  puts $out "covered $covered"
}

# Timing model: link it under a top of ports only, and time a path through each probe port
if {$step eq "lib"} {
  read_liberty $view
  read_verilog [views_setting HANDOFF_WRAPPER]
  link_design handoff_top
  set ::ilkrx_corner [views_setting HANDOFF_CORNER]
  read_sdc [views_setting HANDOFF_TOP_SDC]

  # Time the model as a top does after its clock tree is built, from the block's clock pins
  set_propagated_clock [all_clocks]
  foreach {direction port} [views_setting HANDOFF_PROBES] {
    set paths [find_timing_paths -$direction [get_ports $port] -path_delay max]
    if {![llength $paths]} {
      puts $out "path $direction $port none"
      continue
    }
    set path [lindex $paths 0]
    puts $out "path $direction $port [format %.3f [get_property $path slack]]"
  }
  puts $out "slack setup [format %.3f [worst_slack -max]]"
}

# Netlist: link it against the kit's and the SRAMs' abstracts
if {$step in {netlist pg_netlist}} {
  foreach lef [views_setting VIEWS_LEFS] {
    read_lef $lef
  }
  read_verilog $view
  link_design ilkrx
  set block [ord::get_db_block]
  puts $out "cells [llength [$block getInsts]]"
  set signal_ports 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  puts $out "ports $signal_ports"
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    puts $out "supply $name [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]"
  }
}

# Constraints and parasitics: time the routed database with the written files
if {$step eq "sdc"} {
  foreach library [views_setting VIEWS_LIBS] {
    read_liberty $library
  }
  views_read_design
  read_spef [views_setting VIEWS_SPEF]
  read_sdc $view
  # Count the drivers without parasitics that drive a load
  # Unused outputs, such as the carry of a half adder, drive nets without wires, which are not extracted.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set lines [split [string trim $annotation] "\n"]
  if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> listed]} {
    error "handoff: no count of unannotated drivers in '[lindex $lines 0]'"
  }
  set names {}
  foreach line [lrange $lines 1 end] {
    if {[string match "Found *" $line]} {
      break
    }
    lappend names $line
  }
  set unannotated 0
  foreach name $names {
    set pin [get_pins -quiet [string trim $name]]
    if {![llength $pin]} {
      set pin [get_ports -quiet [string trim $name]]
    }
    if {![llength $pin]} {
      error "handoff: unannotated driver '$name' not found"
    }
    if {[llength [views_loads $pin]] || [llength [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]]]} {
      incr unannotated
    }
  }
  if {[llength $names] != $listed} {
    error "handoff: $listed unannotated drivers counted, [llength $names] listed"
  }
  puts "handoff: $listed drivers without parasitics, $unannotated of them with loads"
  puts $out "unannotated $unannotated"
  puts $out "slack setup [format %.3f [worst_slack -max]]"
  puts $out "slack hold [format %.3f [worst_slack -min]]"
}

# Database
if {$step eq "db"} {
  read_db $view
  set block [ord::get_db_block]
  puts $out "design [$block getName]"
  puts $out "cells [llength [$block getInsts]]"
}

puts $out "end"
close $out
