# Scan chain stitching

source $::env(ILKRX_FLOW)/scan_cells.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scan_en [[$block findBTerm scan_en] getNet]
set scan_mode [[$block findBTerm scan_mode] getNet]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]

# Sort scan flops by clock domain
# The functional mode A constraints are loaded here, so each flop's clock is its domain clock.
set domain_of {}
foreach {domain clock} {rx rx_clk_a apb apb_clk core core_clk} {
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict set domain_of [$inst getName] $domain
    }
  }
}
set flops {rx {} apb {} core {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $domain_of [$inst getName]]} {
    utl::error FLW 931 "scan stitch: [$inst getName] is in no clock domain"
  }
  dict lappend flops [dict get $domain_of [$inst getName]] $inst
}

# Find synchronizer first stages
# A flop whose data comes straight from a port or from a flop of another domain is a first stage, so no chain may end on it.
proc driver_flop {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return PORT
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}
proc first_stage {inst domain_of} {
  if {[string match *sync_meta* [$inst getName]]} {
    return 1
  }
  set source [driver_flop [[$inst findITerm D] getNet]]
  if {$source eq "PORT"} {
    return 1
  }
  if {$source eq "" || ![dict exists $domain_of [$source getName]]} {
    return [expr {$source ne ""}]
  }
  return [expr {[dict get $domain_of [$source getName]] ne [dict get $domain_of [$inst getName]]}]
}

# Order a group as a loop from its south end
# The west half runs north and the east half comes back south, so both ends lie near the scan pins.
proc loop_order {insts} {
  set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]}]]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $up $down] {lindex $entry 0}]
}

# Split the core flops into strips of equal count, west to east
set core_chains $::env(ILKRX_CORE_CHAINS)
set core_by_x [lmap entry [lsort -integer -index 1 [lmap inst [dict get $flops core] {list $inst [lindex [$inst getLocation] 0]}]] {lindex $entry 0}]
set count [llength $core_by_x]
set chains [list [loop_order [dict get $flops rx]] [loop_order [dict get $flops apb]]]
set start 0
for {set strip 0} {$strip < $core_chains} {incr strip} {
  set size [expr {$count / $core_chains + ($strip < $count % $core_chains ? 1 : 0)}]
  lappend chains [loop_order [lrange $core_by_x $start [expr {$start + $size - 1}]]]
  incr start $size
}

# Move a first stage away from the end of its chain
set ordered {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0 && [first_stage [lindex $chain $index] $domain_of]} {incr index -1} {}
  if {$index < 0} {
    utl::error FLW 932 "scan stitch: a chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set keep [lindex $chain $index]
    set chain [concat [lreplace $chain $index $index] [list $keep]]
  }
  lappend ordered $chain
}

# Return the net on an output pin, making one if the pin is open
proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_q"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from its scan_in port to its scan_out port
# The scan flops have only QN, so every stage inverts, which the shift patterns must allow for.
set chain_index 0
foreach chain $ordered {
  set previous [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $block [$inst findITerm QN]]
  }
  # Gate the chain's end with scan_mode, so that scan_out is low, not the state of an
  # unreset flop, in functional modes
  set port [$block findBTerm "scan_out\[$chain_index\]"]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain_index"]
  $gate setLocation {*}[[lindex $chain end] getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode
  set gated [odb::dbNet_create $block "scan_out_gated_$chain_index"]
  [$gate findITerm Y] connect $gated
  set tied [$port getNet]
  $port disconnect
  $port connect $gated

  # Remove the tie cell that held the port low
  if {[llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    } else {
      # A tie net that still feeds other logic may carry the port's name, which the netlist would read as a second
      # driver of the port
      $tied rename "scan_tie_$chain_index"
    }
  }
  puts "scan stitch: chain $chain_index has [llength $chain] flops, last [[lindex $chain end] getName]"
  incr chain_index
}

# Join the gates to the supply nets
global_connect
