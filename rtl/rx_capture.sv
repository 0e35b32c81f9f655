// Rx capture and write side

module rx_capture (
  input  logic         clk,
  input  logic         reset,
  input  logic         core_in_reset,
  input  logic         scan_en,
  input  logic         rx_valid,
  input  logic [511:0] rx_data,
  input  logic [7:0]   rx_ctrl,
  input  logic [7:0]   rx_err,
  input  logic [6:0]   read_gray_c,
  input  logic         drain_c,
  output logic         write_enable,
  output logic [5:0]   write_address,
  output logic [511:0] write_data,
  output logic [15:0]  write_flags,
  output logic [6:0]   write_gray,
  output logic [15:0]  drop_gray
);

  logic         capture_clk;
  logic         capture_valid;
  logic [511:0] capture_data;
  logic [7:0]   capture_ctrl;
  logic [7:0]   capture_err;
  logic [6:0]   read_gray;
  logic         drain;
  logic         blocked;
  logic         accept;
  logic         dropped;
  logic         clear;
  logic [6:0]   write_bin;
  logic [6:0]   write_bin_next;
  logic [6:0]   write_gray_next;
  logic [6:0]   full_gray;
  logic         full;
  logic [15:0]  drop_bin;
  logic [15:0]  drop_bin_next;

  // Gate the capture register with rx_valid
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (rx_valid),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  // Capture the beat
  always_ff @(posedge clk) begin
    capture_valid <= rx_valid;
  end

  always_ff @(posedge capture_clk) begin
    capture_data <= rx_data;
    capture_ctrl <= rx_ctrl;
    capture_err <= rx_err;
  end

  // Synchronize the read pointer and the drain flag
  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_read_sync
    sync_2ff u_sync (
      .clk (clk),
      .d   (read_gray_c[bit_index]),
      .q   (read_gray[bit_index])
    );
  end

  sync_2ff u_drain_sync (
    .clk (clk),
    .d   (drain_c),
    .q   (drain)
  );

  // Decide the write
  assign blocked = reset | core_in_reset | drain;
  assign accept = capture_valid & ~full & ~blocked;
  assign dropped = capture_valid & ~accept;
  assign clear = reset & core_in_reset;

  // Drive the macros straight from the capture register
  assign write_enable = accept;
  assign write_address = write_bin[5:0];
  assign write_data = capture_data;
  assign write_flags = {capture_ctrl, capture_err};

  // Step the write pointer
  assign write_bin_next = write_bin + 7'd1;
  assign write_gray_next = write_bin_next ^ (write_bin_next >> 1);

  // Clear the pointer only while the core is in reset as well. An rx reset alone
  // holds it, because a running reader could misread a jump of the Gray count.
  always_ff @(posedge clk) begin
    if (clear) begin
      write_bin <= 7'd0;
      write_gray <= 7'd0;
    end else if (accept) begin
      write_bin <= write_bin_next;
      write_gray <= write_gray_next;
    end
  end

  // Register the full compare
  assign full_gray = {~read_gray[6:5], read_gray[4:0]};

  always_ff @(posedge clk) begin
    if (clear) begin
      full <= 1'b0;
    end else if (accept) begin
      full <= (write_gray_next == full_gray);
    end else begin
      full <= (write_gray == full_gray);
    end
  end

  // Count dropped beats in Gray code
  assign drop_bin_next = drop_bin + 16'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      drop_bin <= 16'd0;
      drop_gray <= 16'd0;
    end else if (dropped) begin
      drop_bin <= drop_bin_next;
      drop_gray <= drop_bin_next ^ (drop_bin_next >> 1);
    end
  end

endmodule
