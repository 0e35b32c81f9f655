# Database to Verilog netlist

read_db $::env(ILKRX_ODB)

# Find cells without logic pins
# Tap, fill and decap cells have no Liberty view, so they are left out of the netlist.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]
    if {[llength $signal_pins] == 0} {
      lappend physical_only [$master getName]
    }
  }
}
puts "write netlist: [llength $physical_only] cells without logic pins left out"

write_verilog -remove_cells $physical_only $::env(ILKRX_NETLIST)
