# Static drop of a routed database fed at other landing sites

# Read the routed block and the kit's layer resistances (ohm per square, ohm per cut)
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.38 V6 8.2 M7 0.401 V7 8.2} {
  [$tech findLayer $layer] setResistance $ohms
}

# Move the supply pins to the trial's landing sites
foreach name {VDD VSS} {
  foreach pin [[$block findBTerm $name] getBPins] {
    odb::dbBPin_destroy $pin
  }
}
set ::env(ILKRX_LANDING_PITCH) $::env(TRIAL_PITCH)
set ::env(ILKRX_LANDING_OFFSET) $::env(TRIAL_OFFSET)
set ::env(ILKRX_LANDING_HEIGHT) 1.0
source [file join [file dirname [info script]] .. flow supply_pins.tcl]

# Load each instance with its power from a power report, and each macro with its extra share
set macro_mw [dict create fakeregfile_64x64 2.0 fakeram7_256x256 6.0 fakeram7_256x32 1.0]
set watts [dict create]
set handle [open $::env(TRIAL_POWER)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  if {[dict exists $macro_mw $cell]} {
    set total [expr {$total + [dict get $macro_mw $cell] / 1000.0}]
  }
  dict set watts $name $total
}
close $handle
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set loaded 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
    incr loaded
  }
}
puts "drop trial: $loaded instances loaded, landing pitch $::env(TRIAL_PITCH) um"

# Solve each rail
foreach name {VDD VSS} {
  analyze_power_grid -net $name -voltage_file $::env(TRIAL_DIR)/$name.voltage.csv
}
