// Rx side unit testbench

`timescale 1ps/1fs

module rx_unit_tb;

  localparam realtime CORE_PERIOD = 677.96;
  localparam realtime RX_A_PERIOD = 1299.37;
  localparam realtime RX_B_PERIOD = 2680.24;
  localparam realtime APB_PERIOD = 5000.0;
  localparam realtime MIN_PULSE = RX_A_PERIOD / 2.0;
  localparam int unsigned STORED_WHEN_FULL = 67;

  // Clocks and pins
  logic core_clk = 1'b0;
  logic rx_clk_a = 1'b0;
  logic rx_clk_b = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  logic         core_clk_g;
  logic         apb_clk_g;
  logic         rx_clk_g;
  logic         core_reset;
  logic         rx_reset;
  logic         apb_reset;
  logic         rx_in_reset_c;
  logic         apb_in_reset_c;
  logic         all_in_reset_c;
  logic         interlock_clear_c;
  logic         core_in_reset_r;
  logic         core_in_reset_a;
  logic         rate_switch_req = 1'b0;
  logic         rate_switch_sel = 1'b0;
  logic         rate_sel_c;
  logic [1:0]   rate_active_c;
  logic         rx_valid = 1'b0;
  logic [511:0] rx_data = '0;
  logic [7:0]   rx_ctrl = '0;
  logic [7:0]   rx_err = '0;
  logic         eb_valid;
  logic [511:0] eb_data;
  logic [7:0]   eb_ctrl;
  logic [7:0]   eb_err;
  logic         eb_ready = 1'b1;
  logic         rx_reset_seen;
  logic [15:0]  rx_drop_count;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  always #(APB_PERIOD / 2.0) scan_clk = ~scan_clk;

  // Start the rx sources out of phase with the core
  initial begin
    #(211.0);
    forever #(RX_A_PERIOD / 2.0) rx_clk_a = ~rx_clk_a;
  end

  initial begin
    #(517.0);
    forever #(RX_B_PERIOD / 2.0) rx_clk_b = ~rx_clk_b;
  end

  // Build the rx side as the top does
  clock_mux_cell u_core_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk_g)
  );

  clock_mux_cell u_apb_mux (
    .clk       (apb_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (apb_clk_g)
  );

  reset_control u_resets (
    .core_clk        (core_clk_g),
    .rx_clk          (rx_clk_g),
    .apb_clk         (apb_clk_g),
    .core_rst_n      (core_rst_n),
    .rx_rst_n        (rx_rst_n),
    .apb_rst_n       (apb_rst_n),
    .scan_mode       (scan_mode),
    .core_reset      (core_reset),
    .rx_reset        (rx_reset),
    .apb_reset       (apb_reset),
    .rx_in_reset_c   (rx_in_reset_c),
    .apb_in_reset_c  (apb_in_reset_c),
    .all_in_reset_c  (all_in_reset_c),
    .interlock_clear_c (interlock_clear_c),
    .core_in_reset_r (core_in_reset_r),
    .core_in_reset_a (core_in_reset_a)
  );

  rx_clock_mux u_rx_mux (
    .rx_clk_a        (rx_clk_a),
    .rx_clk_b        (rx_clk_b),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .core_clk_g      (core_clk_g),
    .all_in_reset_c  (all_in_reset_c),
    .interlock_clear_c (interlock_clear_c),
    .rate_switch_req (rate_switch_req),
    .rate_switch_sel (rate_switch_sel),
    .rx_clk_g        (rx_clk_g),
    .rate_sel_c      (rate_sel_c),
    .rate_active_c   (rate_active_c)
  );

  elastic_buffer u_eb (
    .rx_clk          (rx_clk_g),
    .rx_reset        (rx_reset),
    .core_in_reset_r (core_in_reset_r),
    .scan_en         (scan_en),
    .rx_valid        (rx_valid),
    .rx_data         (rx_data),
    .rx_ctrl         (rx_ctrl),
    .rx_err          (rx_err),
    .core_clk        (core_clk_g),
    .core_reset      (core_reset),
    .rx_in_reset_c   (rx_in_reset_c),
    .eb_valid        (eb_valid),
    .eb_data         (eb_data),
    .eb_ctrl         (eb_ctrl),
    .eb_err          (eb_err),
    .eb_ready        (eb_ready),
    .rx_reset_seen   (rx_reset_seen),
    .rx_drop_count   (rx_drop_count)
  );

  // Beat contents
  function automatic logic [63:0] word_of(input logic [31:0] seq, input int word);
    return {seq, 32'(word) * 32'h9E37_79B9 ^ ~seq};
  endfunction

  function automatic logic [6:0] gray_of(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  // Error reporting
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0.1f ps: %s", $realtime, message);
  endtask

  // Traffic source, driven on the falling edge to keep clear of the sampling edge
  bit          traffic_on = 1'b0;
  int unsigned traffic_percent = 100;
  logic [31:0] next_seq = 32'd1;
  int unsigned sent = 0;

  always @(negedge rx_clk_g) begin
    if (traffic_on && ($urandom_range(99) < traffic_percent)) begin
      rx_valid <= 1'b1;
      for (int word = 0; word < 8; word++) begin
        rx_data[64*word +: 64] <= word_of(next_seq, word);
      end
      rx_ctrl <= next_seq[7:0];
      rx_err <= next_seq[15:8] ^ 8'h5A;
      next_seq <= next_seq + 32'd1;
      sent++;
    end else begin
      rx_valid <= 1'b0;
    end
  end

  // Expected beats, taken at the write stage
  logic [31:0] expected [$];
  int unsigned accepted = 0;
  int unsigned dropped = 0;
  int unsigned drained = 0;
  int unsigned delivered = 0;
  logic        bench_ready = 1'b0;

  always @(posedge rx_clk_g) begin
    if (bench_ready && u_eb.u_capture.capture_valid) begin
      if (u_eb.u_capture.write_enable) begin
        expected.push_back(u_eb.u_capture.capture_data[63:32]);
        accepted++;
      end else begin
        dropped++;
      end
    end
  end

  // Check the write side
  logic [6:0] write_bin_seen;
  logic [6:0] write_gray_seen;
  logic       rx_alone_seen = 1'b0;

  always @(posedge rx_clk_g) begin
    if (bench_ready) begin
      if (u_eb.u_capture.write_gray != gray_of(u_eb.u_capture.write_bin)) begin
        fail("write pointer Gray copy differs from the binary pointer");
      end
      if (!(rx_reset && core_in_reset_r) &&
          $countones(u_eb.u_capture.write_gray ^ write_gray_seen) > 1) begin
        fail($sformatf("write Gray pointer changed %b -> %b", write_gray_seen,
                       u_eb.u_capture.write_gray));
      end
      if (rx_alone_seen && u_eb.u_capture.write_bin != write_bin_seen) begin
        fail("write pointer moved during an rx reset alone");
      end
    end
    write_bin_seen <= u_eb.u_capture.write_bin;
    write_gray_seen <= u_eb.u_capture.write_gray;
    rx_alone_seen <= rx_reset && !core_in_reset_r;
  end

  // Check the read side and every delivered beat
  logic [6:0] read_bin_seen;
  logic [6:0] read_gray_seen;
  logic       core_alone_seen = 1'b0;
  logic [6:0] write_gray_c_seen;
  logic [31:0] seq;
  int unsigned seen_pulses = 0;
  logic        last_seen_pulse = 1'b0;

  always @(posedge core_clk_g) begin
    if (bench_ready) begin
      if (u_eb.read_gray != gray_of(u_eb.read_bin)) begin
        fail("read pointer Gray copy differs from the binary pointer");
      end
      if (!(core_reset && rx_in_reset_c) && $countones(u_eb.read_gray ^ read_gray_seen) > 1) begin
        fail($sformatf("read Gray pointer changed %b -> %b", read_gray_seen, u_eb.read_gray));
      end
      if (!core_reset && $countones(u_eb.write_gray_c ^ write_gray_c_seen) > 1) begin
        fail("synchronized write pointer changed in more than one bit");
      end
      if (core_alone_seen && u_eb.read_bin != read_bin_seen) begin
        fail("read pointer moved during a core reset alone");
      end
      if (eb_valid && (core_reset || u_eb.drain)) begin
        fail("eb_valid high during a core reset or the drain");
      end
      if (rx_reset_seen) begin
        seen_pulses++;
        if (last_seen_pulse) begin
          fail("rx_reset_seen longer than one cycle");
        end
      end
      if (eb_valid && eb_ready) begin
        seq = eb_data[63:32];
        for (int word = 0; word < 8; word++) begin
          if (eb_data[64*word +: 64] !== word_of(seq, word)) begin
            fail($sformatf("beat %0d word %0d damaged", seq, word));
          end
        end
        if (eb_ctrl !== seq[7:0] || eb_err !== (seq[15:8] ^ 8'h5A)) begin
          fail($sformatf("beat %0d flags damaged", seq));
        end
        if (expected.size() == 0) begin
          fail($sformatf("beat %0d delivered but none expected", seq));
        end else if (expected[0] != seq) begin
          fail($sformatf("beat %0d delivered, %0d expected", seq, expected[0]));
          void'(expected.pop_front());
        end else begin
          void'(expected.pop_front());
        end
        delivered++;
      end

      // Discard what the drain discards
      if (u_eb.drain && expected.size() != 0) begin
        drained += expected.size();
        expected.delete();
      end
    end
    read_bin_seen <= u_eb.read_bin;
    read_gray_seen <= u_eb.read_gray;
    write_gray_c_seen <= u_eb.write_gray_c;
    core_alone_seen <= core_reset && !rx_in_reset_c;
    last_seen_pulse <= rx_reset_seen;
  end

  // Check every rx clock pulse
  realtime last_edge = 0.0;
  bit      pulse_check = 1'b0;
  realtime shortest_pulse = 1.0e9;

  always @(rx_clk_g) begin
    if (pulse_check) begin
      if ($realtime - last_edge < shortest_pulse) begin
        shortest_pulse = $realtime - last_edge;
      end
      if ($realtime - last_edge < MIN_PULSE - 0.001) begin
        if (rx_clk_g) begin
          fail($sformatf("rx_clk_g low phase of %0.3f ps", $realtime - last_edge));
        end else begin
          fail($sformatf("rx_clk_g high phase of %0.3f ps", $realtime - last_edge));
        end
      end
    end
    last_edge = $realtime;
  end

  // Check the interlock clear against the flag
  // The clear must follow all_in_reset_c 13 core edges late at both ends. rx_clk_b
  // runs here, so source B may turn off only on its own falling edge and never by
  // the clear.
  localparam int CLEAR_DELAY = 13;
  logic [CLEAR_DELAY-1:0] flag_history = '0;
  int unsigned clears_seen = 0;
  int unsigned clears_before;
  realtime b_falling_edge = 0.0;

  always @(posedge core_clk_g) begin
    if (bench_ready && interlock_clear_c !== flag_history[CLEAR_DELAY-1]) begin
      fail($sformatf("interlock_clear_c %b, all_in_reset_c was %b %0d core edges before",
                     interlock_clear_c, flag_history[CLEAR_DELAY-1], CLEAR_DELAY));
    end
    flag_history <= {flag_history[CLEAR_DELAY-2:0], all_in_reset_c};
  end

  always @(posedge interlock_clear_c) begin
    clears_seen++;
  end

  always @(negedge rx_clk_b) begin
    b_falling_edge = $realtime;
  end

  always @(negedge u_rx_mux.u_switch.active_b) begin
    if (bench_ready && $realtime != b_falling_edge) begin
      fail("source B turned off between falling edges of the running rx_clk_b");
    end
  end

  // Wait for the core clock
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk_g);
  endtask

  // Wait until the elastic buffer has delivered everything it holds
  task automatic wait_idle();
    int guard;
    guard = 0;
    core_cycles(20);
    while ((expected.size() != 0 || u_eb.drain) && guard < 20000) begin
      core_cycles(1);
      guard++;
    end
    if (guard == 20000) begin
      fail("elastic buffer did not empty");
    end
    core_cycles(20);
  endtask

  // Run traffic for a number of beats
  task automatic stream(input int beats);
    int unsigned target;
    target = sent + beats;
    traffic_on = 1'b1;
    while (sent < target) begin
      @(posedge rx_clk_g);
    end
    traffic_on = 1'b0;
  endtask

  // Account for every beat sent
  task automatic check_accounts(input string phase);
    wait_idle();
    core_cycles(40);
    if (sent != accepted + dropped) begin
      fail($sformatf("%s: %0d sent, %0d accepted, %0d dropped", phase, sent, accepted, dropped));
    end
    if (accepted != delivered + drained) begin
      fail($sformatf("%s: %0d accepted, %0d delivered, %0d drained", phase, accepted,
                     delivered, drained));
    end
    if (rx_drop_count != 16'(dropped)) begin
      fail($sformatf("%s: drop count %0d, %0d dropped", phase, rx_drop_count, dropped));
    end
    $display("%s: sent %0d, delivered %0d, dropped %0d, drained %0d", phase, sent,
             delivered, dropped, drained);
  endtask

  // Switch the rx source and follow STATUS
  task automatic rate_switch(input logic to_b);
    logic [1:0] target;
    logic [1:0] previous;
    bit         saw_switching;
    int         guard;
    target = to_b ? 2'b10 : 2'b01;
    previous = rate_active_c;
    saw_switching = 1'b0;
    @(negedge core_clk_g);
    rate_switch_req <= 1'b1;
    rate_switch_sel <= to_b;
    @(negedge core_clk_g);
    rate_switch_req <= 1'b0;
    guard = 0;
    while (rate_active_c != target && guard < 400) begin
      @(posedge core_clk_g);
      if (rate_active_c == 2'b11) begin
        fail("both rx sources enabled");
      end
      if (rate_active_c == 2'b00) begin
        saw_switching = 1'b1;
      end
      guard++;
    end
    if (rate_active_c != target) begin
      fail("rate switch did not complete");
    end
    if (previous != target && !saw_switching) begin
      fail("rate switch skipped the switching state");
    end
    if (rate_sel_c != to_b) begin
      fail("rate select does not hold the requested source");
    end
    $display("switched to source %s after %0d core cycles", to_b ? "B" : "A", guard);
  endtask

  // Measure the rx clock period
  task automatic check_period(input realtime period);
    realtime start;
    @(posedge rx_clk_g);
    start = $realtime;
    repeat (4) @(posedge rx_clk_g);
    if (($realtime - start) / 4.0 < period - 1.0 || ($realtime - start) / 4.0 > period + 1.0) begin
      fail($sformatf("rx_clk_g period %0.2f ps, %0.2f expected", ($realtime - start) / 4.0,
                     period));
    end
  endtask

  // Pulse a reset pin during traffic
  task automatic reset_in_traffic(input string name, input realtime width);
    int unsigned pulses_before;
    logic        sel_before;
    pulses_before = seen_pulses;
    sel_before = rate_sel_c;

    // Stall the reader so that the buffer holds beats when the reset arrives
    traffic_on = 1'b1;
    repeat (10) @(posedge rx_clk_g);
    @(negedge core_clk_g);
    eb_ready <= 1'b0;
    repeat (30) @(posedge rx_clk_g);
    if (name == "rx") begin
      rx_rst_n = 1'b0;
      #(width);
      rx_rst_n = 1'b1;
      wait (rx_reset);
    end else if (name == "core") begin
      core_rst_n = 1'b0;
      #(width);
      core_rst_n = 1'b1;
      wait (core_reset);
    end else begin
      apb_rst_n = 1'b0;
      #(width);
      apb_rst_n = 1'b1;
      wait (apb_reset);
    end
    wait (!rx_reset && !core_reset && !apb_reset);
    @(negedge core_clk_g);
    eb_ready <= 1'b1;
    first_beat_after(name);
    repeat (60) @(posedge rx_clk_g);
    traffic_on = 1'b0;
    check_accounts({name, " reset"});
    if (name == "rx" && seen_pulses != pulses_before + 1) begin
      fail("rx reset not reported by rx_reset_seen");
    end
    if (name != "rx" && seen_pulses != pulses_before) begin
      fail({"rx_reset_seen pulsed for a ", name, " reset"});
    end
    if (rate_sel_c != sel_before) begin
      fail({"rate select moved with a ", name, " reset"});
    end
  endtask

  // The first beat that the port takes after the window must arrive
  logic [31:0] first_seq;
  bit          first_armed = 1'b0;
  bit          first_taken = 1'b0;
  bit          first_delivered = 1'b0;

  always @(posedge rx_clk_g) begin
    if (first_armed && u_eb.u_capture.capture_valid && u_eb.u_capture.write_enable) begin
      first_seq <= u_eb.u_capture.capture_data[63:32];
      first_taken <= 1'b1;
      first_armed <= 1'b0;
    end
  end

  always @(posedge core_clk_g) begin
    if (first_taken && eb_valid && eb_ready && eb_data[63:32] == first_seq) begin
      first_delivered <= 1'b1;
    end
  end

  task automatic first_beat_after(input string name);
    int guard;
    first_taken = 1'b0;
    first_delivered = 1'b0;
    first_armed = 1'b1;
    guard = 0;
    while (!first_delivered && guard < 2000) begin
      @(posedge core_clk_g);
      guard++;
    end
    if (!first_delivered) begin
      fail({"no beat delivered after the ", name, " reset"});
    end
  endtask

  // Check that every control output is known
  task automatic check_known(input string phase);
    if ($isunknown({core_reset, rx_reset, apb_reset, rx_in_reset_c, apb_in_reset_c,
                    all_in_reset_c, interlock_clear_c, core_in_reset_r, core_in_reset_a, rate_sel_c,
                    rate_active_c, rx_clk_g, eb_valid, rx_reset_seen, rx_drop_count})) begin
      fail({"control output unknown after ", phase});
    end
  endtask

  // Watchdog
  initial begin
    #(60_000_000.0);
    $display("FAIL watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Test sequence
  initial begin
    $display("power-up reset");
    #(30_000.0);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    wait (!rx_reset && !core_reset && !apb_reset && rate_active_c == 2'b01);
    core_cycles(10);
    check_known("power-up reset");
    bench_ready = 1'b1;
    pulse_check = 1'b1;
    check_period(RX_A_PERIOD);

    $display("stream in mode A with random backpressure");
    fork
      begin
        stream(400);
      end
      begin
        repeat (1500) begin
          @(negedge core_clk_g);
          eb_ready <= ($urandom_range(9) != 0);
        end
        eb_ready <= 1'b1;
      end
    join
    check_accounts("mode A stream");

    $display("fill the buffer with the reader stalled");
    @(negedge core_clk_g);
    eb_ready <= 1'b0;
    begin
      int unsigned accepted_before;
      int unsigned dropped_before;
      int unsigned sent_before;
      accepted_before = accepted;
      dropped_before = dropped;
      sent_before = sent;
      stream(100);
      core_cycles(20);
      if (accepted - accepted_before != STORED_WHEN_FULL) begin
        fail($sformatf("%0d beats stored before full, %0d expected", accepted - accepted_before,
                       STORED_WHEN_FULL));
      end
      if (dropped - dropped_before != sent - sent_before - STORED_WHEN_FULL) begin
        fail("beats beyond a full buffer not dropped");
      end
      if (!u_eb.u_capture.full) begin
        fail("full flag low with the buffer full");
      end
    end
    @(negedge core_clk_g);
    eb_ready <= 1'b1;
    check_accounts("full buffer");
    if (eb_valid) begin
      fail("eb_valid high with the buffer empty");
    end

    $display("switch A to B with traffic halted");
    rate_switch(1'b1);
    check_period(RX_B_PERIOD);
    traffic_percent = 75;
    stream(100);
    traffic_percent = 100;
    check_accounts("mode B stream, three beats in four");

    $display("rx reset alone in mode B");
    reset_in_traffic("rx", 9_000.0);
    $display("core reset alone in mode B, shorter than one rx_clk_b period");
    reset_in_traffic("core", 2_000.0);
    $display("APB reset alone in mode B");
    reset_in_traffic("apb", 12_000.0);
    if (rate_sel_c != 1'b1 || rate_active_c != 2'b10) begin
      fail("mode B lost after single-domain resets");
    end
    check_period(RX_B_PERIOD);

    $display("switch B to A with traffic halted");
    rate_switch(1'b0);
    check_period(RX_A_PERIOD);

    $display("rx reset alone in mode A");
    reset_in_traffic("rx", 5_000.0);
    $display("core reset alone in mode A");
    reset_in_traffic("core", 7_000.0);
    $display("core reset alone in mode A, one core period");
    reset_in_traffic("core", 700.0);

    $display("all three resets together");
    rate_switch(1'b1);
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(20_000.0);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    wait (!rx_reset && !core_reset && !apb_reset && rate_active_c == 2'b01);
    core_cycles(10);
    check_known("full reset");
    if (rate_sel_c != 1'b0) begin
      fail("rate select not cleared by the full reset");
    end
    if (u_eb.read_bin != 7'd0 || u_eb.u_capture.write_bin != 7'd0 || rx_drop_count != 16'd0) begin
      fail("pointers or drop count not cleared by the full reset");
    end
    sent = 0;
    accepted = 0;
    dropped = 0;
    drained = 0;
    delivered = 0;
    stream(50);
    check_accounts("after full reset");

    $display("all three resets together for 4 ns in mode B");
    rate_switch(1'b1);
    check_period(RX_B_PERIOD);
    clears_before = clears_seen;
    @(negedge core_clk_g);
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(4_000.0);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    wait (!rx_reset && !core_reset && !apb_reset && rate_active_c == 2'b01);
    core_cycles(20);
    check_known("short full reset");
    if (clears_seen != clears_before + 1) begin
      fail($sformatf("%0d interlock clears after the short full reset", clears_seen - clears_before));
    end
    if (rate_sel_c != 1'b0) begin
      fail("rate select not cleared by the short full reset");
    end
    check_period(RX_A_PERIOD);
    sent = 0;
    accepted = 0;
    dropped = 0;
    drained = 0;
    delivered = 0;
    stream(50);
    check_accounts("after short full reset");

    $display("shortest rx_clk_g pulse %0.3f ps", shortest_pulse);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
