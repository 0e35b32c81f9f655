# Timing summary by clock

set report $::env(REPORTS_DIR)/ilkrx_timing.rpt
set out [open $report w]

# Sum setup slack at each clock's endpoints, and keep the worst by module
set modules {}
puts $out [format "%-10s %10s %12s %10s" clock wns_ps tns_ps failing]
foreach clock {core_clk rx_clk_a rx_clk_b apb_clk scan_clk} {
  set ends [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1000000 -endpoint_path_count 1]
  set wns 0.0
  set tns 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    set wns [expr {min($wns, $slack)}]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
      set pin [get_full_name [get_property $end endpoint]]
      if {[string first / $pin] < 0} {
        set module "(ports)"
      } else {
        set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set module [expr {[string first . $instance] < 0 ? "(top)" : [string range $instance 0 [expr {[string last . $instance] - 1}]]}]
      }
      if {![dict exists $modules $module]} {
        dict set modules $module [list 0.0 0 "" ""]
      }
      lassign [dict get $modules $module] worst count start finish
      if {$slack < $worst} {
        lassign [list $slack [get_full_name [get_property $end startpoint]] $pin] worst start finish
      }
      dict set modules $module [list $worst [incr count] $start $finish]
    }
  }
  puts $out [format "%-10s %10.1f %12.1f %10d" $clock $wns $tns $failing]
}

# List failing endpoints by module
puts $out "\nfailing endpoints by module (worst slack ps, count, worst path)"
foreach module [lsort -real -index 1 [lmap {name value} $modules {list $name {*}$value}]] {
  puts $out [format "%-40s %9.1f %7d  %s -> %s" {*}$module]
}

# List the worst failing paths by start and end point
set worst {}
foreach end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  lappend worst [list [get_property $end slack] $start $finish]
}
puts $out "\nworst failing paths (slack ps, start -> end)"
foreach path [lrange [lsort -real -index 0 $worst] 0 39] {
  puts $out [format "%8.1f  %s -> %s" {*}$path]
}
close $out
puts "timing summary in $report"
