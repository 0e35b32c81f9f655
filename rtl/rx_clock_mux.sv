// Rx clock selection

module rx_clock_mux (
  input  logic       rx_clk_a,
  input  logic       rx_clk_b,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       core_clk_g,
  input  logic       all_in_reset_c,
  input  logic       interlock_clear_c,
  input  logic       rate_switch_req,
  input  logic       rate_switch_sel,
  output logic       rx_clk_g,
  output logic       rate_sel_c,
  output logic [1:0] rate_active_c
);

  logic active_a;
  logic active_b;
  logic switched_clk;

  // Clear the rate select only when all three domains are in reset together,
  // because a reset of one domain alone must not move the rx clock.
  always_ff @(posedge core_clk_g) begin
    if (all_in_reset_c) begin
      rate_sel_c <= 1'b0;
    end else if (rate_switch_req) begin
      rate_sel_c <= rate_switch_sel;
    end
  end

  // Switch between the sources
  clock_switch_cell u_switch (
    .clk_a    (rx_clk_a),
    .clk_b    (rx_clk_b),
    .select_b (rate_sel_c),
    .clear_b  (interlock_clear_c),
    .active_a (active_a),
    .active_b (active_b),
    .clk_out  (switched_clk)
  );

  // Select scan_clk in scan mode
  clock_mux_cell u_test_mux (
    .clk       (switched_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rx_clk_g)
  );

  // Report the enabled source
  sync_2ff u_active_a_sync (
    .clk (core_clk_g),
    .d   (active_a),
    .q   (rate_active_c[0])
  );

  sync_2ff u_active_b_sync (
    .clk (core_clk_g),
    .d   (active_b),
    .q   (rate_active_c[1])
  );

endmodule
