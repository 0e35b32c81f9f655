# Clock tree completion and timing repair

source $::env(ILKRX_FLOW)/clock_tree.tcl
source $::env(ILKRX_FLOW)/port_buffer.tcl

# Hang the SRAM clock pins on the register tree
# Each pin gets a buffer of its own at the pin, driven from the tree above the nearest leaf buffer. The macro then
# sits near the depth of the registers, and no leaf net takes its long wire and large pin.
set block [ord::get_db_block]
set sram_buffer_master [[ord::get_db] findMaster $::env(ILKRX_SRAM_CLOCK_BUFFER)]
set fed_nets {}
set leaves_of {}
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name driver
  set root_key [join $driver /]
  if {![dict exists $leaves_of $root_key]} {
    lassign $driver driver_name driver_pin
    set root [[[$block findInst $driver_name] findITerm $driver_pin] getNet]
    dict set leaves_of $root_key [tree_leaf_buffers $root]
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves_of $root_key] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 942 "clock tree: no leaf buffer under $root_key for $inst_name/$pin_name"
  }
  set feed [buffer_input_net $best]

  # Feed the pin from higher in the tree by the buffers that ILKRX_SRAM_CLOCK_LIFT gives for its pin name. Such a
  # pin stands far from the registers around its leaf, and its own buffer and wire make up for the buffers left out.
  set lift 0
  foreach {pattern levels} [string map {= " "} $::env(ILKRX_SRAM_CLOCK_LIFT)] {
    if {[string match $pattern $pin_name]} {
      set lift $levels
    }
  }
  for {set level 0} {$level < $lift} {incr level} {
    set parent ""
    foreach feed_pin [$feed getITerms] {
      if {[$feed_pin isOutputSignal]} {
        set parent [$feed_pin getInst]
      }
    }
    if {$parent eq "" || [clock_cell_kind [[$parent getMaster] getName]] ne "buffer"} {
      break
    }
    set feed [buffer_input_net $parent]
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  foreach buffer_pin [$buffer getITerms] {
    if {[$buffer_pin isInputSignal]} {
      $buffer_pin connect $feed
    } elseif {[$buffer_pin isOutputSignal]} {
      $buffer_pin connect $net
    }
  }
  $iterm connect $net
  if {$lift} {
    dict set fed_nets [$feed getName] $feed
  }
  puts [format "clock tree: %s/%s by clkbuf_sram_%d from %s, beside %s" $inst_name $pin_name $index [$feed getName] \
    [$best getName]]
  incr index
}

# Size up the tree buffers that feed lifted SRAM buffers
# A lifted feed can take several SRAM buffers and their long wires on top of its own branches. Left at the size
# that the tree builder chose, its slew delayed every register below it.
dict for {name feed} $fed_nets {
  foreach feed_pin [$feed getITerms] {
    if {![$feed_pin isOutputSignal]} {
      continue
    }
    set driver [$feed_pin getInst]
    set driver_master [[$driver getMaster] getName]
    if {[clock_cell_kind $driver_master] eq "buffer" && $driver_master ne [$sram_buffer_master getName]} {
      $driver swapMaster $sram_buffer_master
      puts "clock tree: [$driver getName] on $name from $driver_master to [$sram_buffer_master getName]"
    }
  }
}
global_connect
detailed_placement

# Read the constraints again with the tree built
# The port delays then refer to the mean arrival of the real tree.
set ::clock_tree_built 1
read_sdc $::env(ILKRX_SDC)
set_propagated_clock [all_clocks]

# Buffer every data input that meets logic gates straight from its pin
# The port buffering after global placement does not reach every input: in route-17e rx_rst_n met its NOR gate
# with no buffer between, which sign-off's electrical check fails. The clock ports (the constraints of every mode
# create all five clocks) are left to the trees. An input that meets only buffers, inverters, flops or macros
# needs none.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set input_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set added 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [$port getName] in $clock_ports} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![$master isSequential] && ![regexp {^(BUF|INV)} [$master getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  lassign [$port getFirstPinLocation] found x y
  port_buffer_insert $block $input_buffer_master $net INPUT "input_port_buffer_$added" "input_port_net_$added" $x $y
  puts "port buffer: [$port getName] ahead of input_port_buffer_$added"
  incr added
}
puts "port buffers: $added input buffers added"

# Keep the input port buffers
# Setup repair removes a buffer that it finds useless, and a port whose buffer goes meets logic straight from the
# pin (rx_rst_n lost its buffer so in one run). Only buffers that a port drives alone are kept.
set kept 0
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    incr kept
  }
}
puts "port buffers: $kept input buffers kept"

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper

# Repair hold in shift mode
# The functional constraints hold scan_en low, so they time neither the chains nor the ports against scan_clk.
# Later stages repair the functional mode alone, so this pass keeps a wider margin for the routed wires. The
# functional constraints are read again afterwards, and scan_mode then blocks scan_clk at the clock muxes.
read_sdc $::env(ILKRX_SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(ILKRX_SHIFT_HOLD_MARGIN) -verbose
read_sdc $::env(ILKRX_SDC)
set_propagated_clock [all_clocks]

detailed_placement
check_placement -verbose
