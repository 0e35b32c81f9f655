# Fafnir-ILKRX constraints, shared by all modes

set mode $::ilkrx_mode
if {$mode ni {func_a func_b shift}} {
  error "ilkrx_mode must be func_a, func_b or shift, not '$mode'"
}

# Stop on a query that finds nothing, so that a renamed cell or pin is never silently unconstrained.
proc require_match {objects what} {
  if {![llength $objects]} {
    error "ilkrx constraints: $what matches nothing"
  }
  return $objects
}

# Clocks
create_clock -name core_clk -period 677.96 [get_ports core_clk]
create_clock -name rx_clk_a -period 1299.37 [get_ports rx_clk_a]
create_clock -name rx_clk_b -period 2680.24 [get_ports rx_clk_b]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# Set uncertainty, setup rounded up to 0.01 ps
foreach clock [all_clocks] {
  set period [get_property $clock period]
  set_clock_uncertainty -setup [expr {ceil(3.0 * $period) / 100.0}] $clock
  set_clock_uncertainty -hold 8 $clock
}

# Set on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are characterized at the typical corner only, so they take a wider derate.
set sram_cells [require_match [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x256 */fakeram7_256x32}] "SRAM library cells"]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Select test or functional clocks
# Case analysis on the test controls picks the clock path through every clock mux, so no generated clocks are needed.
set shifting [expr {$mode eq "shift"}]
set_case_analysis $shifting [get_ports scan_mode]
set_case_analysis $shifting [get_ports scan_en]

# Select the rx source
# The rx mux gates each source with its own clock gate and joins them in an OR cell.
# Case analysis holds the OR input of the idle source at 0, so only the selected source reaches the rx tree.
# The idle source still clocks its own enable synchronizer ahead of the gate.
# After the clock tree is built, clock buffers may stand between the port and its gate.
proc rx_gate_output {port} {
  set nets [require_match [get_nets $port] "net of port $port"]
  set gate {}
  for {set depth 0} {$depth < 8 && ![llength $gate] && [llength $nets]} {incr depth} {
    set loads [get_pins -of_objects $nets -filter "direction == input"]
    set gate [get_cells -quiet -of_objects $loads -filter "ref_name =~ ICG*"]
    # Read is_buffer by value, since timers print it as 1 or as true
    set buffers {}
    foreach cell [get_cells -quiet -of_objects $loads] {
      if {[get_property $cell is_buffer] in {1 true}} {
        lappend buffers $cell
      }
    }
    set nets [expr {[llength $buffers] ? [get_nets -of_objects [get_pins -of_objects $buffers -filter "direction == output"]] : {}}]
  }
  set gate_out [get_pins -of_objects [require_match $gate "clock gate on $port"] -filter "direction == output"]
  return [get_pins -of_objects [get_nets -of_objects $gate_out] -filter "direction == input"]
}
if {$mode eq "func_a"} {
  # Hold rx_clk_b off the rx tree in mode A
  set_case_analysis 0 [require_match [rx_gate_output rx_clk_b] "rx mux input of rx_clk_b"]
} elseif {$mode eq "func_b"} {
  # Hold rx_clk_a off the rx tree in mode B
  set_case_analysis 0 [require_match [rx_gate_output rx_clk_a] "rx mux input of rx_clk_a"]
}

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

set rx_inputs [get_ports {rx_valid rx_data[*] rx_ctrl[*] rx_err[*]}]
set qm_inputs [get_ports qm_ready]
set qm_outputs [get_ports {qm_valid qm_data[*] qm_chan[*] qm_sop qm_eop qm_bytes[*] qm_err}]
set cal_outputs [get_ports {cal_xon[*] cal_slot[*]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set reset_inputs [get_ports {rx_rst_n core_rst_n apb_rst_n}]

if {$mode ne "shift"} {
  # PCS rx bundle
  set rx_clock [expr {$mode eq "func_a" ? "rx_clk_a" : "rx_clk_b"}]
  set rx_budget [expr {0.45 * [get_property [get_clocks $rx_clock] period]}]
  set rx_arrival [at_mean_arrival $rx_clock]
  set_input_delay {*}$rx_arrival -max $rx_budget $rx_inputs
  set_input_delay {*}$rx_arrival -min 0 $rx_inputs

  # Queue manager and calendar
  set core_arrival [at_mean_arrival core_clk]
  set_input_delay {*}$core_arrival -max 270 $qm_inputs
  set_input_delay {*}$core_arrival -min 0 $qm_inputs
  set_output_delay {*}$core_arrival -max 270 $qm_outputs
  set_output_delay {*}$core_arrival -min 0 $qm_outputs
  set_output_delay {*}$core_arrival -max 340 $cal_outputs
  set_output_delay {*}$core_arrival -min 0 $cal_outputs

  # APB
  set apb_arrival [at_mean_arrival apb_clk]
  set_input_delay {*}$apb_arrival -max 2500 $apb_inputs
  set_input_delay {*}$apb_arrival -min 0 $apb_inputs
  set_output_delay {*}$apb_arrival -max 2500 $apb_outputs
  set_output_delay {*}$apb_arrival -min 0 $apb_outputs

  # Scan ports
  # scan_en is held low in the functional modes, so the scan ports carry no data. They get a zero delay on
  # scan_clk, and the crossing bounds below cover their paths like those of an asynchronous input.
  set scan_arrival [at_mean_arrival scan_clk]
  set_input_delay {*}$scan_arrival 0 $scan_inputs
  set_output_delay {*}$scan_arrival 0 $scan_outputs
} else {
  # Every data port in shift mode
  # All flops in the chains run on scan_clk, so every port is timed against it with the scan budget of 40% of
  # the period on each side.
  set scan_budget [expr {0.4 * [get_property [get_clocks scan_clk] period]}]
  set scan_arrival [at_mean_arrival scan_clk]
  set shift_inputs [concat $rx_inputs $qm_inputs $apb_inputs $scan_inputs]
  set shift_outputs [concat $qm_outputs $cal_outputs $apb_outputs $scan_outputs]
  set_input_delay {*}$scan_arrival -max $scan_budget $shift_inputs
  set_input_delay {*}$scan_arrival -min 0 $shift_inputs
  set_output_delay {*}$scan_arrival -max $scan_budget $shift_outputs
  set_output_delay {*}$scan_arrival -min 0 $shift_outputs
}

# Asynchronous resets
# Each raw reset enters its own reset synchronizer. The port is given a zero delay on the clock of that synchronizer so
# that the path has an arrival, and the 600 ps bound replaces its setup check. Hold is not checked.
if {$mode eq "shift"} {
  set reset_clocks [list scan_clk scan_clk scan_clk]
} else {
  set reset_clocks [list $rx_clock core_clk apb_clk]
}
foreach port {rx_rst_n core_rst_n apb_rst_n} clock $reset_clocks {
  set_input_delay {*}[at_mean_arrival $clock] 0 [get_ports $port]
}
set_max_delay 600 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Clock domain crossings
# Every clock is asynchronous to every other. Synchronizers and held data carry each crossing, so setup is
# replaced by a 600 ps bound on the path and hold is not checked.
# The same bound covers recovery at the clear pins of the rx mux's two B flops, which interlock_clear_c drives from
# the core clock. The clear rises 12 core cycles after the rate select returns to A, when a running rx_clk_b has
# already turned those flops off and a stopped one is low, so it needs no timing relation to rx_clk_b. It is released
# while the select still holds A and the flops' D inputs equal their cleared state, so removal needs no check either.
foreach clock {core_clk rx_clk_a rx_clk_b apb_clk scan_clk} {
  set others [get_clocks [lsearch -all -inline -not -exact {core_clk rx_clk_a rx_clk_b apb_clk scan_clk} $clock]]
  # Bound every crossing that leaves this clock
  set_max_delay 600 -ignore_clock_latency -from [get_clocks $clock] -to $others
  # Skip hold on every crossing that leaves this clock
  set_false_path -hold -from [get_clocks $clock] -to $others
}
