# Global routing preparation

# Keep a fifth of M2 to M4 for detailed routing, and hand all of M5 to M7 to global routes
# Over the link memories only M5 to M7 are free. M6 is the only horizontal layer there, and the extra M5 straps
# over each macro take part of the vertical tracks. With the platform's quarter on every layer, the buses of the
# datapath channel overflowed 312 edges at the link column, and the detailed router routed clean at these values.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M4 0.20
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.0

source $::env(ILKRX_FLOW)/port_buffer.tcl

# Buffer every output port that logic drives directly
# Stitching ties the last flop of a chain straight to its scan_out port, and setup repair can replace a port
# buffer by an inverter. A buffer at the edge keeps the port's timing and load apart from the logic, and dont_touch
# keeps the later repairs off it.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set buffered 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [get_property [get_lib_cells -of_objects [get_cells [[$driver getInst] getName]]] is_buffer]} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  port_buffer_insert $block $buffer_master $net OUTPUT "port_buffer_$buffered" "port_net_$buffered" $x $y
  set_dont_touch [get_cells "port_buffer_$buffered"]
  puts "port buffer: [$port getName] behind port_buffer_$buffered"
  incr buffered
}
global_connect
detailed_placement
