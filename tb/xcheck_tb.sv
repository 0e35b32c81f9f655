// Control outputs after reset

`timescale 1ns/1ps

module xcheck_tb;

  // Cycles checked after each release, and the wait before the first of them
  localparam int CHECK_CYCLES = 2000;
  localparam real SETTLE_NS = 20.0;

  `include "ilkrx_harness.svh"

  int errors;
  bit checking;
  string phase;
  int checked;
  int unknown[string];

  // Sample the control outputs
  // Every core and APB edge in a window is checked. qm_data and apb_prdata are data buses and stay out.
  task automatic check_outputs(string edge_name);
    if (!checking)
      return;
    checked++;
    check_bits("qm_valid", qm_valid, edge_name);
    check_bits("qm_sop", qm_sop, edge_name);
    check_bits("qm_eop", qm_eop, edge_name);
    check_bits("qm_err", qm_err, edge_name);
    check_bits("qm_chan", 64'(qm_chan), edge_name, 4);
    check_bits("qm_bytes", 64'(qm_bytes), edge_name, 6);
    check_bits("cal_xon", 64'(cal_xon), edge_name, 16);
    check_bits("cal_slot", 64'(cal_slot), edge_name);
    check_bits("apb_pready", apb_pready, edge_name);
    check_bits("apb_pslverr", apb_pslverr, edge_name);
    check_bits("apb_irq", apb_irq, edge_name);
    check_bits("scan_out", 64'(scan_out), edge_name, 16);
  endtask

  // Report the first unknown value of each output in a case, and count the rest
  function automatic void check_bits(string name, logic [63:0] value, string edge_name, int width = 1);
    logic [63:0] mask;
    mask = (64'd1 << width) - 64'd1;
    if ($isunknown(value & mask)) begin
      errors++;
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        $display("[%t] ERROR %s: %s is %b at a %s edge", $realtime, phase, name, value[15:0] & mask[15:0],
                 edge_name);
      end
      unknown[name]++;
    end
  endfunction

  always @(posedge core_clk)
    check_outputs("core_clk");

  always @(posedge apb_clk)
    check_outputs("apb_clk");

  // APB read, to move pready and pslverr through an access
  task automatic apb_read(input logic [11:0] address);
    int waited;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 100);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (apb_pready !== 1'b1) begin
      errors++;
      $display("[%t] ERROR %s: read of %03h never completed", $realtime, phase, address);
    end
  endtask

  // Apply one reset case, release it, and check a window after the release
  task automatic reset_case(string name, bit core, bit rx, bit apb, real hold_ns);
    int errors_before;
    phase = name;
    errors_before = errors;
    checking = 1'b0;
    if (core)
      core_rst_n <= 1'b0;
    if (rx)
      rx_rst_n <= 1'b0;
    if (apb)
      apb_rst_n <= 1'b0;
    #(hold_ns);
    core_rst_n <= 1'b1;
    rx_rst_n <= 1'b1;
    apb_rst_n <= 1'b1;
    $display("[%t] xcheck: %s, held %.1f ns and released", $realtime, name, hold_ns);
    #(SETTLE_NS);
    checked = 0;
    unknown.delete();
    checking = 1'b1;
    repeat (8) @(posedge apb_clk);
    apb_read(12'h004);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    checking = 1'b0;
    $display("[%t] xcheck: %s, %0d edges checked from %.0f ns after the release, %0d unknown values", $realtime,
             name, checked, SETTLE_NS, errors - errors_before);
    foreach (unknown[output_name])
      $display("xcheck: %s, %s unknown at %0d edges", name, output_name, unknown[output_name]);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    errors = 0;
    checking = 1'b0;
    phase = "power-up";

    idle_inputs(1'b0, 1'b0, 1'b1);

    // Each reset alone and all together, from power-up and again at the end
    reset_case("all resets from power-up", 1, 1, 1, 30.0);
    reset_case("core reset alone", 1, 0, 0, 20.0);
    reset_case("rx reset alone", 0, 1, 0, 2.0 * 1.29937);
    reset_case("APB reset alone", 0, 0, 1, 15.0);
    reset_case("all resets together", 1, 1, 1, 30.0);

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL (%0d unknown values)", errors);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
