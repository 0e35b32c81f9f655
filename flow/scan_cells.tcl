# Scan cell queries

# Return the scan twin of a flop master, or an empty string
proc scan_twin_name {master_name} {
  if {[regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  if {[regexp {^DFFLQNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    return SDFLx${drive}_$suffix
  }
  return ""
}

# Return the plain flops clocked from an rx source port
# These are the select synchronizers and interlock of the rx clock mux, which must stay plain flops. The B side
# runs on its source through an inverter, since its flops with a clear are rising-edge cells.
proc rx_interlock_flops {block} {
  set flops {}
  foreach port {rx_clk_a rx_clk_b} {
    set port_net [[$block findBTerm $port] getNet]
    set nets [list $port_net]
    foreach iterm [$port_net getITerms] {
      if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          lappend flops [$iterm getInst]
        }
      }
    }
  }
  return $flops
}
