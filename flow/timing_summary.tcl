# Clock and slack summary

# Write insertion, skew and slack for every clock and corner of the loaded mode
proc write_timing_summary {path title} {
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
  set out [open $path w]
  puts $out $title
  close $out

  # Insertion and spread of each clock at the rising-edge registers and at the SRAMs
  # Late arrivals are those of the slow corner, early ones those of the fast corner.
  set out [open $path a]
  puts $out "\n[format {%-10s %-6s %6s %8s %8s %8s %8s %8s} clock sinks count late_min late_avg late_max spread early_min]"
  set sram_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin] && [get_property $pin is_clock]} {
          lappend sram_pins $pin
        }
      }
    }
  }
  foreach clock [all_clocks] {
    set groups {registers {} srams {}}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {![get_property $cell is_macro] && ![get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
        dict lappend groups registers $pin
      }
    }
    dict lappend groups srams {*}$sram_pins
    dict for {group pins} $groups {
      dict set groups $group [lmap pin $pins {
        expr {[get_name $clock] in [lmap reaching [get_property $pin clocks] {get_name $reaching}] ? $pin : [continue]}
      }]
    }
    dict for {group pins} $groups {
      if {![llength $pins]} {
        continue
      }
      set late [lmap pin $pins {get_property $pin arrival_max_rise}]
      set early [lmap pin $pins {get_property $pin arrival_min_rise}]
      set late_min [tcl::mathfunc::min {*}$late]
      set late_max [tcl::mathfunc::max {*}$late]
      puts $out [format {%-10s %-6s %6d %8.1f %8.1f %8.1f %8.1f %8.1f} [get_name $clock] $group [llength $pins] $late_min \
        [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] $late_max [expr {$late_max - $late_min}] \
        [tcl::mathfunc::min {*}$early]]
    }
  }
  close $out

  # Insertion and skew of each clock, by corner
  foreach corner $corners {
    set out [open $path a]
    puts $out "\nclock latency and skew, corner $corner"
    close $out
    report_clock_latency -corner $corner -digits 1 >> $path
    report_clock_skew -setup -corner $corner -digits 1 >> $path
    report_clock_skew -hold -corner $corner -digits 1 >> $path
  }

  # Setup and hold slack of each corner
  set failures {}
  set out [open $path a]
  puts $out "\n[format {%-8s %-6s %10s %12s %9s} corner check wns_ps tns_ps failing]"
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      set tns 0.0
      set failing 0
      set worst {}
      set wns [tcl::mathfunc::min {*}[lmap path [find_timing_paths -corner $corner -path_delay $delay] {
        get_property $path slack
      }]]
      foreach end [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1000000 \
          -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $end slack]
        set tns [expr {$tns + $slack}]
        incr failing
        lappend worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
      puts $out [format {%-8s %-6s %10.1f %12.1f %9d} $corner $check $wns $tns $failing]
      foreach path [lrange [lsort -real -index 0 $worst] 0 9] {
        lappend failures [format {%-8s %-6s %8.1f  %s -> %s} $corner $check {*}$path]
      }
    }
  }

  # List the worst failing paths of each check
  if {[llength $failures]} {
    puts $out "\nworst failing paths (slack ps, start -> end)"
    puts $out [join $failures \n]
  }
  close $out
}
