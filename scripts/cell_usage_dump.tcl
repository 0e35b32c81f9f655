# Cell usage of a routed database

source [file join [file dirname [info script]] views_load.tcl]
views_read_design
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set out [open [views_setting VIEWS_OUT] w]
puts $out "session [file tail [views_setting VIEWS_DB]]"

# Core from the rows
set rows [$block getRows]
if {![llength $rows]} {
  error "views: the database has no rows"
}
set xs {}
set ys {}
foreach row $rows {
  set box [$row getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
puts $out [format "core %.3f %.3f %.3f %.3f %d" [expr {[tcl::mathfunc::min {*}$xs] / $unit}] \
  [expr {[tcl::mathfunc::min {*}$ys] / $unit}] [expr {[tcl::mathfunc::max {*}$xs] / $unit}] \
  [expr {[tcl::mathfunc::max {*}$ys] / $unit}] [llength $rows]]

# Count instances by master
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
dict for {name count} $counts {
  set master [[ord::get_db] findMaster $name]
  puts $out [format "master %s %s %d %.4f %.4f" $name [$master getType] $count \
    [expr {[$master getWidth] / $unit}] [expr {[$master getHeight] / $unit}]]
}
puts "views: [llength [$block getInsts]] instances of [dict size $counts] masters, [llength $rows] rows"

puts $out "end"
close $out
