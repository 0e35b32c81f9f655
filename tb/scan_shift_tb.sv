// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  // The functional clocks keep running, so that the test muxes are seen to block them.
  `include "ilkrx_harness.svh"

  int errors;
  int flush_cycles;
  int length[CHAINS];
  bit invert[CHAINS];
  int expected_length;
  int expected_invert;
  int listed;

  function automatic void fail(string message);
    errors++;
    $display("[%t] ERROR %s", $realtime, message);
  endfunction

  // Drive scan_in at the falling edge and read scan_out just before it, which shows
  // the state after the last rising edge.
  task automatic shift(input logic [15:0] data_in, output logic [15:0] data_out);
    @(negedge scan_clk);
    data_out = scan_out;
    scan_in <= data_in;
  endtask

  // Pseudo-random pattern bit of each chain
  function automatic bit pattern_bit(int chain, int index);
    logic [31:0] state;
    state = 32'(index) * 32'h9E3779B1 ^ 32'(chain + 1) * 32'h85EBCA6B;
    state = state ^ (state >> 15);
    state = state * 32'h2C1B3C6D;
    state = state ^ (state >> 12);
    return state[7];
  endfunction

  int longest;
  int marker_seen;
  logic [15:0] sample;
  logic [15:0] steady;
  int mismatches[CHAINS];

  initial begin
    $timeformat(-9, 3, " ns", 0);
    errors = 0;
    flush_cycles = 2048;
    void'($value$plusargs("flush=%d", flush_cycles));

    idle_inputs(1'b1, 1'b1, 1'b0);

    // Flush every chain with zeros
    $display("scan shift: flushing every chain with %0d zeros", flush_cycles);
    for (int i = 0; i < flush_cycles; i++)
      shift(16'h0000, sample);
    shift(16'h0000, steady);
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = -1;
      if ($isunknown(steady[k]))
        fail($sformatf("chain %0d: scan_out is %b after the flush", k, steady[k]));
    end

    // Send one marker and time its arrival at each scan_out
    $display("scan shift: sending a marker down every chain");
    shift(16'hFFFF, sample);
    marker_seen = 0;
    for (int cycle = 1; cycle <= flush_cycles && marker_seen < CHAINS; cycle++) begin
      shift(16'h0000, sample);
      for (int k = 0; k < CHAINS; k++)
        if (length[k] < 0 && sample[k] !== steady[k]) begin
          length[k] = cycle;
          invert[k] = steady[k];
          marker_seen++;
          if (sample[k] !== !steady[k])
            fail($sformatf("chain %0d: marker arrives as %b", k, sample[k]));
        end
    end

    // Compare with the chain list of the netlist, where one is given
    longest = 0;
    listed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 0) begin
        fail($sformatf("chain %0d: marker never arrived within %0d cycles", k, flush_cycles));
        continue;
      end
      $display("scan shift: chain %2d is %0d flops long, %s", k, length[k], invert[k] ? "inverting" : "not inverting");
      if ($value$plusargs($sformatf("chain_length_%0d=%%d", k), expected_length)
          && $value$plusargs($sformatf("chain_invert_%0d=%%d", k), expected_invert)) begin
        if (expected_length != length[k] || expected_invert != int'(invert[k]))
          fail($sformatf("chain %0d: %0d flops and inversion %0d by simulation, %0d and %0d in the netlist", k,
                         length[k], invert[k], expected_length, expected_invert));
        listed++;
      end else if ($test$plusargs("chains_listed")) begin
        fail($sformatf("chain %0d is missing from the chain list", k));
      end
      if (length[k] > longest)
        longest = length[k];
    end

    if (listed > 0)
      $display("scan shift: %0d chains compared with the chain list of the netlist", listed);

    // Shift a pattern through every chain and compare each bit
    if (errors == 0) begin
      $display("scan shift: shifting %0d pattern bits through every chain", longest + 256);
      for (int k = 0; k < CHAINS; k++)
        mismatches[k] = 0;
      for (int cycle = 0; cycle < longest + 256 + longest; cycle++) begin
        logic [15:0] data_in;
        for (int k = 0; k < CHAINS; k++)
          data_in[k] = pattern_bit(k, cycle);
        shift(data_in, sample);
        for (int k = 0; k < CHAINS; k++)
          if (cycle >= length[k] && cycle - length[k] < longest + 256)
            if (sample[k] !== (pattern_bit(k, cycle - length[k]) ^ invert[k])) begin
              if (mismatches[k] < 3)
                fail($sformatf("chain %0d: bit %0d of the pattern leaves as %b", k, cycle - length[k], sample[k]));
              mismatches[k]++;
            end
      end
      for (int k = 0; k < CHAINS; k++)
        $display("scan shift: chain %2d, %0d of %0d pattern bits wrong", k, mismatches[k], longest + 256);
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL (%0d errors)", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
