// Reset control

module reset_control (
  input  logic core_clk,
  input  logic rx_clk,
  input  logic apb_clk,
  input  logic core_rst_n,
  input  logic rx_rst_n,
  input  logic apb_rst_n,
  input  logic scan_mode,
  output logic core_reset,
  output logic rx_reset,
  output logic apb_reset,
  output logic rx_in_reset_c,
  output logic apb_in_reset_c,
  output logic all_in_reset_c,
  output logic interlock_clear_c,
  output logic core_in_reset_r,
  output logic core_in_reset_a
);

  logic core_pin_n;
  logic rx_pin_n;
  logic apb_pin_n;
  logic core_raw;
  logic rx_raw;
  logic apb_raw;
  logic rx_pin_c;
  logic apb_pin_c;
  logic core_request;
  logic rx_request;
  logic apb_request;
  logic rx_ack_c;
  logic apb_ack_c;
  logic core_ack_r;
  logic core_ack_a;
  logic core_hold;
  logic rx_hold;
  logic apb_hold;
  logic [11:0] interlock_delay_c;

  // Ignore the reset pins in scan mode. The synchronizer flops are on the chains,
  // and test sets every reset from them instead.
  assign core_pin_n = core_rst_n | scan_mode;
  assign rx_pin_n = rx_rst_n | scan_mode;
  assign apb_pin_n = apb_rst_n | scan_mode;

  // Synchronize each pin in its own domain
  reset_sync u_core_raw (
    .clk   (core_clk),
    .rst_n (core_pin_n),
    .reset (core_raw)
  );

  reset_sync u_rx_raw (
    .clk   (rx_clk),
    .rst_n (rx_pin_n),
    .reset (rx_raw)
  );

  reset_sync u_apb_raw (
    .clk   (apb_clk),
    .rst_n (apb_pin_n),
    .reset (apb_raw)
  );

  // Sample the rx and APB pins in the core clock as well. The all-in-reset clear
  // must not wait for the rx clock, which a stopped source can hold.
  reset_sync u_rx_pin_core (
    .clk   (core_clk),
    .rst_n (rx_pin_n),
    .reset (rx_pin_c)
  );

  reset_sync u_apb_pin_core (
    .clk   (core_clk),
    .rst_n (apb_pin_n),
    .reset (apb_pin_c)
  );

  // Raise and drop the core request
  always_ff @(posedge core_clk) begin
    if (core_raw) begin
      core_request <= 1'b1;
    end else if (rx_ack_c && apb_ack_c) begin
      core_request <= 1'b0;
    end
  end

  // Raise and drop the rx request
  always_ff @(posedge rx_clk) begin
    if (rx_raw) begin
      rx_request <= 1'b1;
    end else if (core_ack_r) begin
      rx_request <= 1'b0;
    end
  end

  // Raise and drop the APB request
  always_ff @(posedge apb_clk) begin
    if (apb_raw) begin
      apb_request <= 1'b1;
    end else if (core_ack_a) begin
      apb_request <= 1'b0;
    end
  end

  // Pass the core request to the rx and APB domains
  sync_2ff u_core_to_rx (
    .clk (rx_clk),
    .d   (core_request),
    .q   (core_in_reset_r)
  );

  sync_2ff u_core_to_apb (
    .clk (apb_clk),
    .d   (core_request),
    .q   (core_in_reset_a)
  );

  // Pass the rx and APB requests to the core
  sync_2ff u_rx_to_core (
    .clk (core_clk),
    .d   (rx_request),
    .q   (rx_in_reset_c)
  );

  sync_2ff u_apb_to_core (
    .clk (core_clk),
    .d   (apb_request),
    .q   (apb_in_reset_c)
  );

  // Return each request as its acknowledge
  sync_2ff u_rx_ack (
    .clk (core_clk),
    .d   (core_in_reset_r),
    .q   (rx_ack_c)
  );

  sync_2ff u_apb_ack (
    .clk (core_clk),
    .d   (core_in_reset_a),
    .q   (apb_ack_c)
  );

  sync_2ff u_core_ack_rx (
    .clk (rx_clk),
    .d   (rx_in_reset_c),
    .q   (core_ack_r)
  );

  sync_2ff u_core_ack_apb (
    .clk (apb_clk),
    .d   (apb_in_reset_c),
    .q   (core_ack_a)
  );

  // Hold each domain in reset until its acknowledges have fallen
  // The pin's synchronizer feeds the output directly, so that an assertion takes
  // effect after two edges and not three.
  always_ff @(posedge core_clk) begin
    core_hold <= core_raw | core_request | rx_ack_c | apb_ack_c;
  end

  always_ff @(posedge rx_clk) begin
    rx_hold <= rx_raw | rx_request | core_ack_r;
  end

  always_ff @(posedge apb_clk) begin
    apb_hold <= apb_raw | apb_request | core_ack_a;
  end

  assign core_reset = core_raw | core_hold;
  assign rx_reset = rx_raw | rx_hold;
  assign apb_reset = apb_raw | apb_hold;

  // Flag all three pins low together
  always_ff @(posedge core_clk) begin
    all_in_reset_c <= core_raw & rx_pin_c & apb_pin_c;
  end

  // Clear the rx mux interlock 12 core cycles after the rate select returns to A,
  // which is three periods of rx_clk_b. A running rx_clk_b has turned its enable off
  // by then, so the clear changes nothing, and a stopped one is low, so its ICG
  // takes the clear without a pulse. A shift times it and not a counter, so that a
  // flag of one cycle still runs out in full and a netlist that starts from unknown
  // flops knows the clear within the reset.
  always_ff @(posedge core_clk) begin
    interlock_delay_c <= {interlock_delay_c[10:0], all_in_reset_c};
    interlock_clear_c <= interlock_delay_c[11];
  end

endmodule
