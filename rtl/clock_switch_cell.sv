// Glitch-free clock switch

module clock_switch_cell (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select_b,
  input  logic clear_b,
  output logic active_a,
  output logic active_b,
  output logic clk_out
);

  logic request_a;
  logic request_b;
  logic meta_a_n;
  logic meta_b_n;
  logic clk_b_n;
  logic clear_b_n;
  logic gated_a;
  logic gated_b;

  // Interlock the two requests
  assign request_a = ~select_b & ~active_b;
  assign request_b = select_b & ~active_a;

  // Synchronize each enable on the falling edge of its own source. These flops stay
  // off the scan chains. Source A runs whenever a reset is released, so its flops
  // settle from the select within two falling edges and need no reset.
  DFFLQNx1_ASAP7_75t_R sync_meta_a (
    .CLK (clk_a),
    .D   (request_a),
    .QN  (meta_a_n)
  );

  DFFLQNx1_ASAP7_75t_R sync_out_a (
    .CLK (clk_a),
    .D   (meta_a_n),
    .QN  (active_a)
  );

  // Clear the B side without an edge of its own source, which can be stopped. The
  // kit has no falling-edge flop with a clear, so a rising-edge one runs on the
  // inverted source. The clear is released only while the select holds A, when
  // both D inputs already equal the cleared state.
  INVx1_ASAP7_75t_R u_clock_inv_b (
    .A (clk_b),
    .Y (clk_b_n)
  );

  assign clear_b_n = ~clear_b;

  DFFASRHQNx1_ASAP7_75t_R sync_meta_b (
    .CLK    (clk_b_n),
    .D      (request_b),
    .RESETN (clear_b_n),
    .SETN   (1'b1),
    .QN     (meta_b_n)
  );

  DFFASRHQNx1_ASAP7_75t_R sync_out_b (
    .CLK    (clk_b_n),
    .D      (meta_b_n),
    .RESETN (1'b1),
    .SETN   (clear_b_n),
    .QN     (active_b)
  );

  // Gate each source
  ICGx2_ASAP7_75t_R u_gate_a (
    .CLK  (clk_a),
    .ENA  (active_a),
    .SE   (1'b0),
    .GCLK (gated_a)
  );

  ICGx2_ASAP7_75t_R u_gate_b (
    .CLK  (clk_b),
    .ENA  (active_b),
    .SE   (1'b0),
    .GCLK (gated_b)
  );

  // Merge the gated sources
  OR2x2_ASAP7_75t_R u_merge (
    .A (gated_a),
    .B (gated_b),
    .Y (clk_out)
  );

endmodule
