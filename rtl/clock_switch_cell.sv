// Glitch-free clock switch

module clock_switch_cell (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select_b,
  output logic active_a,
  output logic active_b,
  output logic clk_out
);

  logic request_a;
  logic request_b;
  logic meta_a_n;
  logic meta_b_n;
  logic gated_a;
  logic gated_b;

  // Interlock the two requests
  assign request_a = ~select_b & ~active_b;
  assign request_b = select_b & ~active_a;

  // Synchronize each enable on the falling edge of its own source. These flops have
  // no reset and stay off the scan chains. They settle from the select within two
  // falling edges of each source, which makes the select register their reset.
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

  DFFLQNx1_ASAP7_75t_R sync_meta_b (
    .CLK (clk_b),
    .D   (request_b),
    .QN  (meta_b_n)
  );

  DFFLQNx1_ASAP7_75t_R sync_out_b (
    .CLK (clk_b),
    .D   (meta_b_n),
    .QN  (active_b)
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
