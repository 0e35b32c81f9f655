# Macro placement

# The flow sources this file inside a procedure, so the values that the procedures below share are declared global.
global dbu core_y0 core_y1 halo

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set halo $::env(ILKRX_MACRO_HALO)

# Find macros by master, in index order
# The index is the last number in the instance name (word i of the elastic buffer, bank i).
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set digits [regexp -all -inline {\d+} [$inst getName]]
      lappend found [list [lindex $digits end] [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 2}]
}
set regfiles [macros_of $block fakeregfile_64x64]
set banks [macros_of $block fakeram7_256x256]
set links [macros_of $block fakeram7_256x32]
if {[llength $regfiles] != 9 || [llength $banks] != 4 || [llength $links] != 4} {
  utl::error FLW 911 "macros: expected 9 register files, 4 banks and 4 link memories, found [llength $regfiles], [llength $banks], [llength $links]"
}

proc width_of {inst} {
  global dbu
  return [expr {double([[$inst getMaster] getWidth]) / $dbu}]
}
proc height_of {inst} {
  global dbu
  return [expr {double([[$inst getMaster] getHeight]) / $dbu}]
}

# Stack macros from north to south, centered on the core's height, one orientation each
# All signal pins of these macros lie on the west edge, so MY turns them east.
source [file join $::env(ILKRX_FLOW) columns.tcl]
proc place_column {insts x orients {spread 0}} {
  global core_y0 core_y1 halo dbu
  set rows [column_rows [lmap inst $insts {height_of $inst}] $core_y0 $core_y1 $halo $spread]
  set halo_dbu [expr {round($halo * $dbu)}]
  foreach inst $insts orient $orients y $rows {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus LOCKED
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  }
}

# Elastic buffer columns near the west edge
# The channel between them holds the rx capture register and both pointers.
set regfile_width [width_of [lindex $regfiles 0]]
set west_x [expr {$core_x0 + $halo}]
set east_x [expr {$west_x + $regfile_width + $::env(ILKRX_BUFFER_CHANNEL)}]
place_column [lrange $regfiles 0 4] $west_x [lrepeat 5 MY]
place_column [lrange $regfiles 5 8] $east_x [lrepeat 4 R0]

# Bank array against the east side
# Banks 0 and 1 form the west column (pins east), banks 2 and 3 the east column (pins west).
# The space east of the array holds the output skid buffer.
set bank_width [width_of [lindex $banks 0]]
set channel $::env(ILKRX_DATAPATH_CHANNEL)
set bank_east_x [expr {$core_x1 - $::env(ILKRX_SKID_WIDTH) - $bank_width}]
set bank_west_x [expr {$bank_east_x - $channel - $bank_width}]
place_column [list [lindex $banks 1] [lindex $banks 0]] $bank_west_x {MY MY}
place_column [list [lindex $banks 3] [lindex $banks 2]] $bank_east_x {R0 R0}

# Link memories down the middle of the datapath channel
# Each sits level with its bank and faces the bank column that it serves. The column runs from the core's south
# edge to its north edge: the nets between the two halves of the channel cross it in the gaps on M2 and M4, and
# with the gaps of the other columns (4.3 um) global routing filled their mouths beyond its reserve.
set link_width [width_of [lindex $links 0]]
set link_x [expr {$bank_west_x + $bank_width + ($channel - $link_width) / 2.0}]
set link_order [lmap index {3 1 2 0} {lindex $links $index}]
place_column $link_order $link_x {MY R0 MY R0} 1

# Report the logic column between the elastic buffer and the banks
set column [expr {$bank_west_x - $halo - ($east_x + $regfile_width + $halo)}]
puts [format "macros: core logic column %.1f um wide" $column]
