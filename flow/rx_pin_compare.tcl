# rx pin order figures at placement

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(ILKRX_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(ILKRX_REPORT) w]

# Sum the half-perimeter of a set of nets
proc hpwl {nets} {
  global dbu
  set total 0.0
  foreach net $nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    if {[llength $xs] > 1} {
      set total [expr {$total + ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    }
  }
  return $total
}

# Wirelength of the rx port nets and of the nets into the elastic-buffer macros
set port_nets {}
foreach bterm [$block getBTerms] {
  if {[string match rx_* [$bterm getName]] && [$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "SIGNAL"} {
    lappend port_nets [$bterm getNet]
  }
}
set macro_nets {}
foreach inst [$block getInsts] {
  if {[string match u_elastic_buffer.g_macro* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$iterm isInputSignal] && $net ni $macro_nets} {
        lappend macro_nets $net
      }
    }
  }
}
puts $out [format "rx port nets %d, hpwl %.1f um" [llength $port_nets] [hpwl $port_nets]]
puts $out [format "elastic-buffer macro input nets %d, hpwl %.1f um" [llength $macro_nets] [hpwl $macro_nets]]

# Worst setup slack of the rx side, unclamped
proc worst_path {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}
foreach clock {rx_clk_a rx_clk_b} {
  set path [worst_path [find_timing_paths -path_delay max -to [get_clocks $clock]]]
  puts $out [format "%s worst setup slack %.1f ps" $clock [get_property $path slack]]
}
set path [worst_path [find_timing_paths -path_delay max -from [get_ports {rx_data* rx_ctrl* rx_err* rx_valid}]]]
puts $out [format "rx inputs worst setup slack %.1f ps, to %s" [get_property $path slack] \
  [get_full_name [get_property $path endpoint]]]
set area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $dbu / $dbu}]
  }
}
puts $out [format "standard-cell area %.1f um2" $area]

# Congestion of a trial global route
source $::env(ILKRX_FLOW)/pre_global_route.tcl
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $::env(ILKRX_REPORT).congestion
close $out
