# Gray pointer crossings of one mode

source [file join [file dirname [info script]] views_load.tcl]
views_load_timing
set out [open [views_setting VIEWS_OUT] w]
puts $out "session [views_setting VIEWS_MODE] [views_setting VIEWS_CORNER] $::views_parasitics"

# Give the register clock pin of a cell
proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  error "views: [get_full_name $cell] has no register clock pin"
}

# Give the edge of its clock that triggers a register
proc active_edge {pin clock} {
  if {![info exists ::edges($clock)]} {
    set ::edges($clock) {}
    foreach edge {rise fall} {
      foreach other [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
        dict set ::edges($clock) [get_full_name $other] $edge
      }
    }
  }
  set name [get_full_name $pin]
  if {![dict exists $::edges($clock) $name]} {
    error "views: $name is not triggered by $clock"
  }
  return [dict get $::edges($clock) $name]
}

# Walk back from each first-stage synchronizer flop through buffers and inverters to its source
set synchronizers [get_cells -quiet *sync_meta*]
puts "views: [llength $synchronizers] synchronizer first stages"
set found 0
foreach sync $synchronizers {
  set data [get_pins -quiet -of_objects $sync -filter "name == D"]
  if {![llength $data]} {
    continue
  }
  set driver [views_driver $data]
  for {set depth 0} {$depth < 16 && [llength $driver] == 1} {incr depth} {
    set cell [get_cells -of_objects $driver]
    if {!([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      break
    }
    set driver [views_driver [get_pins -of_objects $cell -filter "direction == input"]]
  }
  if {[llength $driver] != 1} {
    continue
  }
  set source [get_cells -of_objects $driver]
  if {![get_property $source is_sequential] || ![regexp {^(.*_gray)\[([0-9]+)\]} [get_full_name $source] -> bus bit]} {
    continue
  }

  # Measure the bit from the launching clock edge, its latency included
  set launch_pin [clock_pin $source]
  set capture_pin [clock_pin $sync]
  set launch_clock [views_pin_clocks $launch_pin]
  set capture_clock [views_pin_clocks $capture_pin]
  if {[llength $launch_clock] != 1 || [llength $capture_clock] != 1} {
    puts $out "unclocked $bus $bit [get_full_name $source] [get_full_name $sync]"
    continue
  }

  # A falling-edge launch counts from the falling edge for its latency, and from the rising edge for its arrival.
  set edge [active_edge $launch_pin $launch_clock]
  set offset [expr {$edge eq "fall" ? [get_property [get_clocks $launch_clock] period] / 2.0 : 0.0}]
  set latency [expr {[get_property $launch_pin arrival_max_$edge] - $offset}]
  set arrival [expr {max([get_property $data arrival_max_rise], [get_property $data arrival_max_fall])}]

  # Take the data path delay and slack of the max-delay path, which ignores clock latency
  set path [find_timing_paths -from $launch_pin -to $data -path_delay max]
  if {[llength $path] != 1} {
    puts $out "nopath $bus $bit [get_full_name $source] [get_full_name $sync]"
    continue
  }
  set points [get_property $path points]
  set delay [get_property [lindex $points end] arrival]
  puts $out [format "bit %s %s %s %s %s %.2f %.2f %.2f %.2f %s %s" $bus $bit $launch_clock $capture_clock $edge \
    $latency $arrival $delay [get_property $path slack] [get_full_name $source] [get_full_name $sync]]
  incr found
}
puts "views: $found Gray bits"

puts $out "end"
close $out
