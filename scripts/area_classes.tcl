# Standard-cell area by the name class of each instance

read_db $::env(AREA_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set classes {clock_tree {^clkbuf|^clkinv|^clkload|^clone} hold {^hold} port_buffer {^input|^output|^port_buffer}
  repair_buffer {^rebuffer|^split|^wire|^max_length|^max_cap|^fanout} tie {^tie} tap {^TAP|^PHY_|^tap}
  fill {^FILLER|^DECAP|^fill}}
set totals [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$inst getName]
  set class synthesized
  foreach {label pattern} $classes {
    if {[regexp $pattern $name]} {
      set class $label
      break
    }
  }
  if {$class eq "synthesized" && [regexp {^_\d+_$|^net\d+|^place\d+|^gate\d+} $name]} {
    set class repair_cell
  }
  dict incr totals "$class count"
  dict set totals "$class area" [expr {[dict exists $totals "$class area"] ? [dict get $totals "$class area"] + $area : $area}]
}
foreach label {synthesized repair_cell clock_tree hold port_buffer repair_buffer tie tap fill} {
  if {[dict exists $totals "$label count"]} {
    puts [format "area class %-14s %7d cells %10.1f um2" $label [dict get $totals "$label count"] [dict get $totals "$label area"]]
  }
}
