# Supply pins

# Add a pin shape on each M7 strap where the chip's M8 straps cross it
# Each rail's M8 straps run at the landing pitch, VSS half a pitch above VDD. Pins only at these sites make the
# drop analysis feed the block where the chip does, so the M7 run between landings counts in the block's drop.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set m7 [[ord::get_db_tech] findLayer M7]
set pitch $::env(ILKRX_LANDING_PITCH)
set half_height [expr {$::env(ILKRX_LANDING_HEIGHT) / 2.0}]

foreach {net_name type first} [list VDD POWER $::env(ILKRX_LANDING_OFFSET) \
    VSS GROUND [expr {$::env(ILKRX_LANDING_OFFSET) + $pitch / 2.0}]] {
  set net [$block findNet $net_name]

  # Collect the net's M7 straps
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m7} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  if {![llength $straps]} {
    utl::error FLW 931 "supply pins: no M7 strap on $net_name"
  }

  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
  }
  $term setSigType $type
  $term setIoType INOUT
  $term setSpecial

  # Place a pin at every site that lies wholly on a strap
  set sites 0
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    for {set centre $first} {$centre < $y1 / double($dbu)} {set centre [expr {$centre + $pitch}]} {
      set low [expr {round(($centre - $half_height) * $dbu)}]
      set high [expr {round(($centre + $half_height) * $dbu)}]
      if {$low < $y0 || $high > $y1} {
        continue
      }
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin $m7 $x0 $low $x1 $high
      $pin setPlacementStatus FIRM
      incr sites
    }
  }
  puts "supply pins: $net_name, $sites landing sites on [llength $straps] M7 straps"
}
