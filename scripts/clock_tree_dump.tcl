# Clock tree sinks of one mode and corner

source [file join [file dirname [info script]] views_load.tcl]
views_load_timing
set macro_masters [views_macro_masters]
set out [open [views_setting VIEWS_OUT] w]
puts $out "session [views_setting VIEWS_MODE] [views_setting VIEWS_CORNER] $::views_parasitics"

# Find the test muxes, the first cells behind scan_clk that are no buffers
set muxes {}
set pending [views_loads [get_ports scan_clk]]
while {[llength $pending]} {
  set pending [lassign $pending pin]
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_buffer]} {
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      lappend pending {*}[views_loads $output]
    }
  } else {
    lappend muxes $cell
  }
}
if {![llength $muxes]} {
  error "views: no test mux behind scan_clk"
}

# Name each tree after the functional clocks at its mux
set trees {}
foreach mux $muxes {
  set sources {}
  foreach input [get_pins -of_objects $mux -filter "direction == input"] {
    lappend sources {*}[views_pin_clocks $input]
  }
  set sources [lsort -unique [lsearch -all -inline -not -exact $sources scan_clk]]
  set domains [lsort -unique [lmap clock $sources {regsub {_clk(_[a-z])?$} $clock ""}]]
  if {[llength $domains] != 1} {
    error "views: test mux [get_full_name $mux] has the functional clocks {$sources}"
  }
  set output [get_pins -of_objects $mux -filter "direction == output"]
  set clocks [views_pin_clocks $output]
  if {[llength $clocks] != 1} {
    error "views: test mux [get_full_name $mux] passes the clocks {$clocks}"
  }
  set domain [lindex $domains 0]
  if {[dict exists $trees $domain]} {
    error "views: two test muxes feed the $domain tree"
  }
  dict set trees $domain [list $output [lindex $clocks 0]]
  puts $out "tree $domain [lindex $clocks 0] [join $sources ,] [get_full_name $mux]"
  puts "views: tree $domain behind [get_full_name $mux], clock [lindex $clocks 0]"
}

# Register clock pins by the edge that triggers them
set edges {}
foreach clock [lsort -unique [lmap {domain tree} $trees {lindex $tree 1}]] {
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      dict set edges $clock [get_full_name $pin] $edge
    }
  }
}

# Walk each tree through buffers and clock gates down to the registers and SRAMs
# A falling-edge register counts from the falling edge of its clock, half a period after the rising one.
dict for {domain tree} $trees {
  lassign $tree output clock
  set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set pending [views_loads $output]
  set count 0
  while {[llength $pending]} {
    set pending [lassign $pending pin]
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $pin]
    if {[get_property $cell ref_name] in $macro_masters} {
      set kind sram
    } elseif {[get_property $cell is_clock_gate] || [get_property $cell is_buffer]} {
      foreach next [get_pins -of_objects $cell -filter "direction == output"] {
        lappend pending {*}[views_loads $next]
      }
      continue
    } elseif {[get_property $pin is_register_clock]} {
      set kind flop
    } else {
      puts $out "other $domain [get_property $cell ref_name] $name"
      continue
    }
    if {$clock ni [views_pin_clocks $pin]} {
      puts $out "unclocked $domain $kind $name"
      continue
    }
    if {$kind eq "sram"} {
      set edge rise
    } elseif {[dict exists $edges $clock $name]} {
      set edge [dict get $edges $clock $name]
    } else {
      puts $out "unclocked $domain $kind $name"
      continue
    }
    set offset [expr {$edge eq "fall" ? $half_period : 0.0}]
    set late [expr {[get_property $pin arrival_max_$edge] - $offset}]
    set early [expr {[get_property $pin arrival_min_$edge] - $offset}]
    puts $out [format "sink %s %s %s %.2f %.2f %s" $domain $kind $edge $late $early $name]
    incr count
  }
  puts "views: tree $domain, $count sinks"
}

puts $out "end"
close $out
