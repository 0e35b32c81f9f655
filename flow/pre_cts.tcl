# Clock tree preparation

# Estimate clock wires on M5
# The platform's clock wire value (51 ohm/um) is far above M5's, where the tree's upper levels are routed.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets
# The tree builder would give the macros a branch of their own, clocked well ahead of the registers. The post-tree
# hook hangs them on the register tree instead.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] && [get_property $pin is_clock]} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [list [[$other getInst] getName] [[$other getMTerm] getName]]
        }
      }
      if {$driver eq ""} {
        utl::error FLW 941 "clock tree: no driver on the clock net [$net getName] of [$inst getName]"
      }
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $driver]
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins set aside"
