# Die and core size

source $::env(ILKRX_FLOW)/scan_cells.tcl

# Load the don't-use list before the floorplan step's own sizing, which would otherwise pick any cell
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum cell area as it will be after the scan swap
set plain {}
foreach inst [rx_interlock_flops $block] {
  dict set plain [$inst getName] 1
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin_name [$master getName]]
  if {$twin ne "" && ![dict exists $plain [$inst getName]]} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the target utilization, macros included
set utilization $::env(ILKRX_UTILIZATION)
set aspect $::env(ILKRX_ASPECT)
set margin $::env(ILKRX_CORE_MARGIN)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Solve (aspect*H - 2m)(H - 2m) = core area for the die height H, so that the die keeps the aspect ratio.
set a $aspect
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Round the die up to whole rows and sites
set site [[$db findMaster [lindex $::env(TAP_CELL_NAME) 0]] getSite]
set row [expr {double([$site getHeight]) / $dbu}]
set step [expr {double([$site getWidth]) / $dbu}]
set die_height [expr {ceil($die_height / $row) * $row}]
set die_width [expr {ceil($aspect * $die_height / $step) * $step}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "floorplan: cells %.1f um2 (scan), macros %.1f um2, core %.1f um2 at %.0f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * $utilization}]]
puts "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
