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

# PCS rx bundle, west, word 0 at the north end
# The words follow the beat over the whole core height, and the rx clocks enter at its middle.
set rx_data [bus $block rx_data]
set west [concat [lrange $rx_data 0 255] {rx_clk_a rx_clk_b rx_rst_n rx_valid} [lrange $rx_data 256 end] \
  [bus $block rx_ctrl] [bus $block rx_err]]
spread_pins $block $west M4 west $core_y0 $core_y1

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
