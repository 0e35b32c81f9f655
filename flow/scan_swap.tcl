# Scan flop swap

source $::env(ILKRX_FLOW)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# Keep the rx mux interlock as plain flops
set plain {}
foreach inst [rx_interlock_flops $block] {
  dict set plain [$inst getName] 1
}
puts "scan swap: [dict size $plain] rx mux interlock flops stay plain"

# Replace every other flop by its scan twin under the same name, and tie its scan enable
# The twin has two more pins than the flop, which the database's own master swap refuses.
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  if {[dict exists $plain [$inst getName]]} {
    continue
  }
  set twin [scan_twin_name [$master getName]]
  if {$twin eq ""} {
    if {![string match ICG* [$master getName]] && ![$master isBlock]} {
      lappend left "[$inst getName] ([$master getName])"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_en
  incr swapped
}
if {[llength $left]} {
  utl::error FLW 901 "scan swap: flops without a scan twin: [lrange $left 0 9]"
}
puts "scan swap: $swapped flops swapped"

# Drive every clock gate's test enable from scan_en
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_en} {
      $test_enable disconnect
      $test_enable connect $scan_en
      incr gates
    }
  }
}
puts "scan swap: $gates clock gate test enables moved to scan_en"
