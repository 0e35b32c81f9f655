// Elastic buffer

module elastic_buffer (
  input  logic         rx_clk,
  input  logic         rx_reset,
  input  logic         core_in_reset_r,
  input  logic         scan_en,
  input  logic         rx_valid,
  input  logic [511:0] rx_data,
  input  logic [7:0]   rx_ctrl,
  input  logic [7:0]   rx_err,
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         rx_in_reset_c,
  output logic         eb_valid,
  output logic [511:0] eb_data,
  output logic [7:0]   eb_ctrl,
  output logic [7:0]   eb_err,
  input  logic         eb_ready,
  output logic         rx_reset_seen,
  output logic [15:0]  rx_drop_count
);

  localparam int unsigned BEAT_BITS = 528;
  localparam int unsigned QUEUE_DEPTH = 3;

  logic                 write_enable;
  logic [5:0]           write_address;
  logic [511:0]         write_data;
  logic [15:0]          write_flags;
  logic [6:0]           write_gray;
  logic [15:0]          drop_gray;
  logic [6:0]           write_gray_c;
  logic [15:0]          drop_gray_c;
  logic [7:0]           drop_high_c;
  logic [7:0]           drop_low_c;
  logic [7:0]           drop_high_bin;
  logic [7:0]           drop_low_bin;
  logic [6:0]           read_bin;
  logic [6:0]           read_bin_next;
  logic [6:0]           read_gray;
  logic                 drain;
  logic                 flush;
  logic                 empty;
  logic [1:0]           queue_count;
  logic                 issue;
  logic                 step;
  logic                 arrive;
  logic [63:0]          read_words [9];
  logic [BEAT_BITS-1:0] read_beat;
  logic                 head_valid;
  logic                 skid0_valid;
  logic                 skid1_valid;
  logic [BEAT_BITS-1:0] head_beat;
  logic [BEAT_BITS-1:0] skid0_beat;
  logic [BEAT_BITS-1:0] skid1_beat;
  logic                 pop;
  logic                 head_load;
  logic                 skid0_load;
  logic                 skid1_load;
  logic                 head_clk;
  logic                 skid0_clk;
  logic                 skid1_clk;
  logic                 rx_in_reset_prev;

  // Write side
  rx_capture u_capture (
    .clk           (rx_clk),
    .reset         (rx_reset),
    .core_in_reset (core_in_reset_r),
    .scan_en       (scan_en),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_ctrl       (rx_ctrl),
    .rx_err        (rx_err),
    .read_gray_c   (read_gray),
    .drain_c       (drain),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_flags   (write_flags),
    .write_gray    (write_gray),
    .drop_gray     (drop_gray)
  );

  // Store one word of the beat in each macro, flags in the last
  for (genvar word = 0; word < 9; word++) begin : g_macro
    logic [63:0] word_data;

    if (word < 8) begin : g_data
      assign word_data = write_data[64*word +: 64];
    end else begin : g_flags
      assign word_data = {48'd0, write_flags};
    end

    sram_2clk_64x64 u_ram (
      .write_clk     (rx_clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (word_data),
      .read_clk      (core_clk),
      .read_enable   (issue),
      .read_address  (read_bin[5:0]),
      .read_data     (read_words[word])
    );
  end

  // Synchronize the write pointer and the drop count
  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_write_sync
    sync_2ff u_sync (
      .clk (core_clk),
      .d   (write_gray[bit_index]),
      .q   (write_gray_c[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_drop_sync
    sync_2ff u_sync (
      .clk (core_clk),
      .d   (drop_gray[bit_index]),
      .q   (drop_gray_c[bit_index])
    );
  end

  // Convert the drop count to binary in two stages, upper byte first
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_drop_bin
    assign drop_high_bin[bit_index] = ^drop_gray_c[15:bit_index+8];
    assign drop_low_bin[bit_index] = drop_high_c[0] ^ (^drop_low_c[7:bit_index]);
  end

  always_ff @(posedge core_clk) begin
    drop_high_c <= drop_high_bin;
    drop_low_c <= drop_gray_c[7:0];
    rx_drop_count <= {drop_high_c, drop_low_bin};
  end

  // Drain from a core reset, or from the first sight of an rx reset, until both
  // have ended and the read pointer has reached the write pointer.
  assign empty = (read_gray == write_gray_c);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      drain <= 1'b1;
    end else begin
      drain <= rx_in_reset_c | (drain & ~empty);
    end
  end

  assign flush = core_reset | drain | rx_in_reset_c;

  // Issue a read while the queue has room. The count includes the read in flight,
  // which keeps eb_ready out of the read decision of its own cycle.
  assign issue = ~flush & ~empty & (queue_count != 2'(QUEUE_DEPTH));
  assign step = drain & ~core_reset & ~empty;

  always_ff @(posedge core_clk) begin
    if (flush) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(issue) - 2'(pop);
    end
  end

  // Step the read pointer
  assign read_bin_next = read_bin + 7'd1;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      if (rx_in_reset_c) begin
        read_bin <= 7'd0;
        read_gray <= 7'd0;
      end
    end else if (issue || step) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // Track the read in flight
  always_ff @(posedge core_clk) begin
    if (flush) begin
      arrive <= 1'b0;
    end else begin
      arrive <= issue;
    end
  end

  // Collect the read words
  always_comb begin
    for (int word = 0; word < 8; word++) begin
      read_beat[64*word +: 64] = read_words[word];
    end
    read_beat[527:512] = read_words[8][15:0];
  end

  // Queue the beats in order: head, then skid 0, then skid 1. The pop leaves out
  // core_reset, which flushes the queue anyway, to keep the gate enables short.
  assign pop = head_valid & eb_ready;

  always_ff @(posedge core_clk) begin
    if (flush) begin
      head_valid <= 1'b0;
      skid0_valid <= 1'b0;
      skid1_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= skid0_valid | arrive;
      skid0_valid <= skid1_valid | (skid0_valid & arrive);
      skid1_valid <= skid1_valid & arrive;
    end else begin
      head_valid <= head_valid | arrive;
      skid0_valid <= skid0_valid | (head_valid & arrive);
      skid1_valid <= skid1_valid | (skid0_valid & arrive);
    end
  end

  // Load each entry through its own clock gate
  assign head_load = (pop & skid0_valid) | (arrive & (pop | ~head_valid));
  assign skid0_load = (pop & skid1_valid) |
                      (arrive & (pop ? skid0_valid : head_valid & ~skid0_valid));
  assign skid1_load = arrive & (pop ? skid1_valid : skid0_valid & ~skid1_valid);

  clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  clock_gate u_skid0_gate (
    .clk         (core_clk),
    .enable      (skid0_load),
    .test_enable (scan_en),
    .gclk        (skid0_clk)
  );

  clock_gate u_skid1_gate (
    .clk         (core_clk),
    .enable      (skid1_load),
    .test_enable (scan_en),
    .gclk        (skid1_clk)
  );

  always_ff @(posedge head_clk) begin
    head_beat <= (pop && skid0_valid) ? skid0_beat : read_beat;
  end

  always_ff @(posedge skid0_clk) begin
    skid0_beat <= (pop && skid1_valid) ? skid1_beat : read_beat;
  end

  always_ff @(posedge skid1_clk) begin
    skid1_beat <= read_beat;
  end

  // Present the head beat
  assign eb_valid = head_valid & ~core_reset;
  assign eb_data = head_beat[511:0];
  assign eb_ctrl = head_beat[527:520];
  assign eb_err = head_beat[519:512];

  // Pulse when the rx reset is first seen
  always_ff @(posedge core_clk) begin
    rx_in_reset_prev <= rx_in_reset_c;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rx_reset_seen <= 1'b0;
    end else begin
      rx_reset_seen <= rx_in_reset_c & ~rx_in_reset_prev;
    end
  end

endmodule
