# Top-level grid trial

# Read the kit's technology, a cell view for the row site and the block's abstract
proc setting {name} {
  if {![info exists ::env($name)]} {
    utl::error FLW 941 "top trial: $name is not set"
  }
  return $::env($name)
}
read_lef [setting TRIAL_TECH_LEF]
read_lef [setting TRIAL_CELL_LEF]
read_lef [setting TRIAL_BLOCK_LEF]
set master [[ord::get_db] findMaster ilkrx]
if {$master eq "NULL"} {
  utl::error FLW 942 "top trial: no macro ilkrx in [setting TRIAL_BLOCK_LEF]"
}

# Make a top with one instance of the block
set top_verilog [file join [setting TRIAL_DIR] top.v]
set handle [open $top_verilog w]
puts $handle "module trial_top ();\n  ilkrx u_ilkrx ();\nendmodule"
close $handle
read_verilog $top_verilog
link_design trial_top

# Size the die around the block and place it
# The block sits at a margin from the die's corner, so the top's strap offsets are the block's plus that margin.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin [setting TRIAL_MARGIN]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set die_x [expr {$width + 2.0 * $margin}]
set die_y [expr {$height + 2.0 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_x $die_y] -core_area [list 0 0 $die_x $die_y] -site asap7sc7p5t
set block [ord::get_db_block]
set inst [$block findInst u_ilkrx]
$inst setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$inst setPlacementStatus FIRM
puts [format "top trial: block %.3f x %.3f um placed at (%.3f, %.3f) in a %.3f x %.3f um die" \
  $width $height $margin $margin $die_x $die_y]

# Give the upper layers the resistance of the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# Build the chip grid: M8 at the landing pitch and offset, VDD first and VSS half a pitch above, M9 across them
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
set pitch [setting TRIAL_PITCH]
set m8_width [setting TRIAL_M8_WIDTH]
set m8_offset [expr {fmod($margin + [setting TRIAL_OFFSET], $pitch)}]
define_pdn_grid -name chip -voltage_domains Core -starts_with POWER
add_pdn_stripe -grid chip -layer M8 -width $m8_width -spacing [expr {$pitch / 2.0 - $m8_width}] -pitch $pitch \
  -offset $m8_offset
add_pdn_stripe -grid chip -layer M9 -width 1.0 -spacing 4.4 -pitch 10.8 -offset 2.0
add_pdn_connect -grid chip -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the block's M7 pins to the M8 straps that cross them
define_pdn_grid -macro -name block -instances u_ilkrx -starts_with POWER
add_pdn_connect -grid block -layers {M7 M8}
if {[catch {pdngen} message]} {
  puts "top trial: FAIL, the grids cannot be joined: $message"
  exit 1
}

# Count the V7 vias on each of the block's M7 pin shapes
set failures 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set vias {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {$layers eq {M7 M8}} {
          lappend vias [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }

  set mterm [$master findMTerm $net_name]
  set sites 0
  set landed 0
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M7"} {
          continue
        }
        incr sites
        set x0 [expr {[$shape xMin] + round($margin * $dbu)}]
        set y0 [expr {[$shape yMin] + round($margin * $dbu)}]
        set x1 [expr {[$shape xMax] + round($margin * $dbu)}]
        set y1 [expr {[$shape yMax] + round($margin * $dbu)}]
        set found 0
        foreach via $vias {
          lassign $via vx0 vy0 vx1 vy1
          if {$vx0 < $x1 && $vx1 > $x0 && $vy0 < $y1 && $vy1 > $y0} {
            set found 1
            break
          }
        }
        if {$found} {
          incr landed
        } elseif {$sites - $landed <= 5} {
          puts [format "top trial: FAIL, %s landing site at (%.3f, %.3f) of the block gets no via" $net_name \
            [expr {double([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}] \
            [expr {double([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]]
        }
      }
    }
  }
  puts "top trial: $net_name, $landed of $sites M7 landing sites joined to M8 by [llength $vias] V7 vias"
  if {$sites == 0} {
    puts "top trial: FAIL, the block has no $net_name pin on M7"
    incr failures
  } elseif {$landed < $sites} {
    incr failures
  }

  # Check that the grid reaches the block's pins
  if {[catch {check_power_grid -net $net_name} message]} {
    puts "top trial: FAIL, the $net_name grid is not connected: $message"
    incr failures
  }
}

if {$failures} {
  puts "top trial: FAIL"
  exit 1
}
puts "top trial: PASS"
