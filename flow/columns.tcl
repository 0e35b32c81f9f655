# Macro column layout

# Return the lower edge of each macro in a column stacked from north to south and centred on the core height
# The gaps shrink, down to abutment, where the column is too tall for the core, since the pins face sideways.
# A spread column runs from the core's south edge to its north edge, and its gaps take all the height that is left.
proc column_rows {heights core_y0 core_y1 halo {spread 0}} {
  set gap [expr {2.0 * $halo}]
  set total_height [tcl::mathop::+ 0.0 {*}$heights]
  set room [expr {$core_y1 - $core_y0 - ($spread ? 0.0 : 2.0 * $halo)}]
  set spacing $gap
  if {[llength $heights] > 1 && ($spread || $total_height + $gap * ([llength $heights] - 1) > $room)} {
    set spacing [expr {max(0.0, ($room - $total_height) / ([llength $heights] - 1))}]
  }
  set total [expr {$total_height + $spacing * ([llength $heights] - 1)}]
  if {$total > $room} {
    utl::error FLW 912 "macros: a column of [llength $heights] macros ($total um) does not fit the core height"
  }
  set top [expr {($core_y0 + $core_y1 + $total) / 2.0}]
  set rows {}
  foreach height $heights {
    set y [expr {$top - $height}]
    lappend rows $y
    set top [expr {$y - $spacing}]
  }
  return $rows
}
