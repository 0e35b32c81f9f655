# Pin placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Return the bits of a bus, lowest first, or the port itself
proc bus {block name} {
  set found {}
  foreach port [$block getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$port getName] -> bit]} {
      lappend found [list $bit [$port getName]]
    } elseif {[$port getName] eq $name} {
      lappend found [list 0 $name]
    }
  }
  if {![llength $found]} {
    utl::error FLW 921 "pins: no port $name"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Spread pins evenly along one edge, each on a routing track of its layer
# West and east pins run from north to south, north and south pins from west to east.
proc spread_pins {block names layer_name side low high} {
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$side in {west east}} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set width [expr {double([$layer getWidth]) / $dbu}]
  set depth [expr {8.0 * $width}]
  set pitch [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    if {$side in {west east}} {
      set along [expr {$high - $pitch * ($index + 0.5)}]
    } else {
      set along [expr {$low + $pitch * ($index + 0.5)}]
    }
    set track [expr {$origin + round(($along * $dbu - $origin) / $step) * $step}]
    set along [expr {double($track) / $dbu}]
    switch $side {
      west {set location [list 0 $along]}
      east {set location [list [expr {double([$die xMax]) / $dbu}] $along]}
      south {set location [list $along 0]}
      north {set location [list $along [expr {double([$die yMax]) / $dbu}]]}
    }
    set size [expr {$side in {west east} ? [list $depth $width] : [list $width $depth]}]
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "pins: [llength $names] on the $side edge"
}

# Stack pins on a west-edge track pitch, north to south, centred at a height
proc stack_pins {block names layer_name centre tracks} {
  set dbu [$block getDefUnits]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
  set width [expr {double([$layer getWidth]) / $dbu}]
  set first [expr {round(($centre * $dbu - $origin) / $step + $tracks * ([llength $names] - 1) / 2.0)}]
  set index 0
  foreach name $names {
    set y [expr {double($origin + ($first - $tracks * $index) * $step) / $dbu}]
    place_pin -pin_name $name -layer $layer_name -location [list 0 $y] -pin_size [list [expr {8.0 * $width}] $width] \
      -force_to_die_boundary
    incr index
  }
  return [list [expr {double($origin + $first * $step) / $dbu}] $y]
}

# PCS rx bundle, west
set rx_data [bus $block rx_data]
set rx_flags [concat [bus $block rx_ctrl] [bus $block rx_err]]
set rx_control {rx_clk_a rx_clk_b rx_rst_n rx_valid}
if {$::env(ILKRX_RX_PIN_ORDER) eq "beat"} {
  # Words in beat order over the core height, word 0 at the north end, the rx clocks at the middle
  set west [concat [lrange $rx_data 0 255] $rx_control [lrange $rx_data 256 end] $rx_flags]
  spread_pins $block $west M4 west $core_y0 $core_y1
} else {
  # Each word level with the elastic-buffer macro that stores it
  # Words 0 to 4 lie in the west column and 5 to 8 in the east column, whose rows are offset by half a row, so the
  # words interleave down the edge. Word 8 holds the control and error flags. The rx clocks enter between words 6
  # and 2, next to the core's middle.
  source [file join $::env(ILKRX_FLOW) columns.tcl]
  set regfile_height [expr {double([[[ord::get_db] findMaster fakeregfile_64x64] getHeight]) / $dbu}]
  set halo $::env(ILKRX_MACRO_HALO)
  set centres {}
  foreach count {5 4} {
    foreach y [column_rows [lrepeat $count $regfile_height] $core_y0 $core_y1 $halo] {
      lappend centres [expr {$y + $regfile_height / 2.0}]
    }
  }
  set groups {}
  for {set word 0} {$word < 8} {incr word} {
    lappend groups [list [lindex $centres $word] [lrange $rx_data [expr {64 * $word}] [expr {64 * $word + 63}]]]
  }
  lappend groups [list [lindex $centres 8] $rx_flags]
  lappend groups [list [expr {([lindex $centres 6] + [lindex $centres 2]) / 2.0}] $rx_control]
  set tracks $::env(ILKRX_RX_PIN_TRACKS)
  set floor $core_y1
  foreach group [lsort -real -decreasing -index 0 $groups] {
    lassign $group centre names
    lassign [stack_pins $block $names M4 $centre $tracks] top bottom
    if {$top >= $floor || $bottom < $core_y0} {
      utl::error FLW 922 "pins: rx group [lindex $names 0] at $top to $bottom overlaps its neighbour or leaves the core"
    }
    set floor $bottom
  }
  puts "pins: [llength [concat $rx_data $rx_flags $rx_control]] on the west edge, level with their macros"
}

# Queue manager, east, second cell at the north end
set qm_data [bus $block qm_data]
set east [concat [lreverse [lrange $qm_data 256 end]] {qm_valid qm_ready qm_sop qm_eop qm_err} \
  [bus $block qm_chan] [bus $block qm_bytes] [lreverse [lrange $qm_data 0 255]]]
spread_pins $block $east M4 east $core_y0 $core_y1

# Calendar, north, over the core logic column
set halo $::env(ILKRX_MACRO_HALO)
set regfile_width [expr {double([[[ord::get_db] findMaster fakeregfile_64x64] getWidth]) / $dbu}]
set bank_width [expr {double([[[ord::get_db] findMaster fakeram7_256x256] getWidth]) / $dbu}]
set column_x0 [expr {$core_x0 + 2.0 * $halo + 2.0 * $regfile_width + $::env(ILKRX_BUFFER_CHANNEL)}]
set column_x1 [expr {$core_x1 - $::env(ILKRX_SKID_WIDTH) - 2.0 * $bank_width - $::env(ILKRX_DATAPATH_CHANNEL) - $halo}]
spread_pins $block [concat [bus $block cal_xon] [bus $block cal_slot]] M5 north $column_x0 $column_x1

# APB, clocks, resets and scan, south
# Scan chain 0 (rx) enters at the west end, chain 1 next to the APB pins, and the core chains spread to the east.
set scan_in [bus $block scan_in]
set scan_out [bus $block scan_out]
set south {}
foreach chain {0 1} {
  lappend south [lindex $scan_in $chain] [lindex $scan_out $chain]
}
set south [concat $south {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite} [bus $block apb_paddr] \
  [bus $block apb_pwdata] [bus $block apb_pstrb] [bus $block apb_prdata] {apb_pready apb_pslverr apb_irq} \
  {core_clk core_rst_n scan_clk scan_mode scan_en}]
foreach chain [lrange [lsearch -all $scan_in *] 2 end] {
  lappend south [lindex $scan_in $chain] [lindex $scan_out $chain]
}
spread_pins $block $south M5 south $core_x0 $core_x1
