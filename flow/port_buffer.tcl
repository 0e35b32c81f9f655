# Port buffer insertion

# Put a buffer between a port's net and every cell pin on it, at the given spot, and return the buffer. An input
# port drives the buffer, and an output port is driven by it.
proc port_buffer_insert {block master net direction buffer_name net_name x y} {
  set inner [odb::dbNet_create $block $net_name]
  foreach iterm [$net getITerms] {
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $master $buffer_name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$direction eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  return $buffer
}
