# Fafnir-ILKRX synthesis

# Read arguments
# Words are NAME=VALUE: top, files (a list file, one source a line), sdc, netlist, reports, threads.
foreach word $argv {
  if {![regexp {^(\w+)=(.*)$} $word -> name value]} {
    error "synth.tcl: expected NAME=VALUE, got '$word'"
  }
  set arg($name) $value
}
foreach name {top files sdc netlist reports threads} {
  if {![info exists arg($name)]} {
    error "synth.tcl: missing $name="
  }
}
set_thread_count $arg(threads)
file mkdir $arg(reports)

# Read the slow corner in three thresholds
# The first library sets the units, so a standard cell library (ps, fF) comes first and the SRAM views last.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
set macros {fakeregfile_64x64 fakeram7_256x256 fakeram7_256x32}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Read the layout views for the wire estimate
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Bar cells
# Flops are limited to those with a scan twin (DFFHQN to SDFH, DFFLQN to SDFL), because the scan swap runs after the floorplan.
# The fractional-drive cells are barred as in the platform, to ease pin access.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* SDF* ICG*}

# Keep every register of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set sources {}
foreach line [split [read [open $arg(files)]] "\n"] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend sources $line
  }
}
puts "synth: [llength $sources] source files, top $arg(top)"
read_rtl -top $arg(top) {*}$sources
link_design

# Keep the instantiated kit cells
# Before synthesis the only library cells are those that the wrappers instantiate (clock gates and clock muxes).
# An always-enabled clock gate would be removed without dont_touch.
set kit_cells [get_cells -hierarchical -filter "ref_name != register && is_macro == false"]
puts "synth: keeping [llength $kit_cells] instantiated cells"
if {[llength $kit_cells]} {
  set_dont_touch $kit_cells
}

# Read the functional mode A constraints
read_sdc -read_dir /opt/signoff $arg(sdc)

synthesize -stages $arg(reports)/stages
report_results
report_results > $arg(reports)/synth_results.rpt
report_cell_usage > $arg(reports)/synth_cells.rpt
report_estimate -path_count 20 > $arg(reports)/synth_estimate.rpt
report_checks -path_delay max -group_path_count 5 > $arg(reports)/synth_paths.rpt

# Check the threshold mix
set cells [get_cells -hierarchical *]
set total [llength $cells]
set slvt [llength [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL"]]
set share [expr {100.0 * $slvt / $total}]
set summary [format "cells %d slvt %d slvt_pct %.1f" $total $slvt $share]
puts "synth: $summary"
set out [open $arg(reports)/synth_summary.txt w]
puts $out $summary
close $out
if {$share > 28.0} {
  error "synth: SLVT cells are [format %.1f $share]% of all cells, over the 28% limit"
}

write_netlist $arg(netlist)
