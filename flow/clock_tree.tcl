# Clock tree queries

# Return whether a master is a buffer or an inverter, by its Liberty cell
proc clock_cell_kind {master_name} {
  global clock_cell_kinds
  if {![info exists clock_cell_kinds($master_name)]} {
    set kind other
    set cell [lindex [get_lib_cells -quiet */$master_name] 0]
    if {[llength $cell]} {
      if {[get_property $cell is_buffer]} {
        set kind buffer
      } elseif {[get_property $cell is_inverter]} {
        set kind inverter
      }
    }
    set clock_cell_kinds($master_name) $kind
  }
  return $clock_cell_kinds($master_name)
}

# Return the leaf buffers of a tree that have the root's polarity
# The walk passes buffers and inverters only, so branches behind clock gates are left out. A leaf buffer drives
# registers and no further tree cells.
proc tree_leaf_buffers {root} {
  set leaves {}
  set queue [list [list $root "" 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net driver inverted
    set sinks 0
    set branches 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [clock_cell_kind [[$inst getMaster] getName]]
      if {$kind eq "other"} {
        if {[[$inst getMaster] isSequential]} {
          incr sinks
        }
        continue
      }
      incr branches
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $inst [expr {$inverted ^ ($kind eq "inverter")}]]
        }
      }
    }
    if {$sinks && !$branches && !$inverted && $driver ne "" && [clock_cell_kind [[$driver getMaster] getName]] eq "buffer"} {
      lappend leaves $driver
    }
  }
  return $leaves
}

# Return the net on a buffer's input
proc buffer_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}
