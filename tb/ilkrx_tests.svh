// Receive buffer tests

  // Traffic

  task automatic queue_mixed(int packets, int first_chan, int channels, int burst_max);
    int length;
    int pick;
    for (int i = 0; i < packets; i++) begin
      pick = random.range(0, 9);
      case (pick)
        0: length = 64;
        1: length = 72;
        2: length = 1024;
        3: length = 256 + 72;
        default: length = random.range(65, 1024);
      endcase
      queue_packet(first_chan + random.range(0, channels - 1), length, burst_max);
    end
  endtask

  task automatic queue_even(int packets_per_chan, int first_chan, int channels, int length, int burst_max);
    for (int p = 0; p < packets_per_chan; p++)
      for (int c = first_chan; c < first_chan + channels; c++)
        queue_packet(c, length, burst_max);
  endtask

  task automatic wait_all_sent(int limit = 200000);
    for (int i = 0; i < limit; i++) begin
      @(posedge core_clk);
      if (packets_waiting() == 0 && directed.size() == 0 && link_queue.size() == 0)
        return;
    end
    fail("the far end never sent all its packets");
  endtask

  task automatic expect_irq(bit level, string what);
    for (int i = 0; i < 12; i++) begin
      @(posedge apb_clk);
      if (apb_irq === level)
        return;
    end
    fail($sformatf("%s: apb_irq stays %b", what, apb_irq));
  endtask

  localparam int NOT_DELIVERED = 0;
  localparam int DELIVERED_GOOD = 1;
  localparam int ENDED_WITH_ERR = 2;

  function automatic string outcome_name(int outcome);
    case (outcome)
      NOT_DELIVERED: return "not delivered";
      DELIVERED_GOOD: return "delivered without err";
      default: return "delivered with err";
    endcase
  endfunction

  // Check how the port ended one packet, found by its number.
  function automatic void expect_outcome(int id, int expected, string what);
    int seen;
    seen = model.outcome.exists(id) ? model.outcome[id] : NOT_DELIVERED;
    if (seen != expected)
      fail($sformatf("%s: packet %0d %s, expected %s", what, id, outcome_name(seen), outcome_name(expected)));
    else
      note($sformatf("%s: packet %0d %s as expected", what, id, outcome_name(seen)));
  endfunction

  function automatic tx_burst take_burst(tx_packet packet);
    tx_burst burst;
    burst = new(packet);
    return burst;
  endfunction

  task automatic send_directed(tx_burst burst);
    directed.push_back(burst);
    while (directed.size() > 0)
      @(posedge core_clk);
  endtask

  task automatic send_fresh(int chan, int length = 256);
    tx_packet packet;
    packet = make_packet(chan, length, 256);
    while (!packet.done())
      directed.push_back(take_burst(packet));
  endtask

  // Runs

  task automatic test_workload();
    longint window_start;
    longint cells_start;
    longint rate;
    int waited;

    note($sformatf("workload: %0d channels, 256-byte packets as one burst and 512-byte packets as two", NUM_CHAN));
    for (int p = 0; p < 1664 / NUM_CHAN; p++)
      for (int c = 0; c < NUM_CHAN; c++)
        queue_packet(c, random.chance(25) ? 512 : 256, 256);
    send_enable = 1'b1;

    waited = 0;
    while (first_transfer_cycle < 0 && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    if (first_transfer_cycle < 0)
      fail("no transfer within 5000 cycles of the first beat");

    // Measure after the warm-up
    wait_core(2500);
    note($sformatf("warm-up done: %0d packets delivered", model.delivered));
    window_start = cycle;
    cells_start = cells_out;
    for (int k = 0; k < 10; k++) begin
      wait_core(1000);
      note($sformatf("window %0d of 10: %0d cells out, %0d packets delivered", k + 1, cells_out - cells_start,
                     model.delivered));
    end
    if (packets_waiting() == 0)
      fail("the workload ran dry inside the measuring window");
    rate = (cells_out - cells_start) * 1000 / (cycle - window_start);
    $display("FIGURE cells_per_kcycle %0d", rate);

    halt_and_drain("workload");
    check_counters("workload");
    reg_expect(RX_DROPS, 0, "RX_DROPS after the workload");
    reg_expect(STATUS, status_for(0, 1), "STATUS after the workload");
  endtask

  task automatic test_mode_b();
    rate_switch(1'b1);
    reg_expect(STATUS, status_for(1, 1), "STATUS in mode B");
    reg_expect(RESERVE, (64 * 5 + 7) / 8, "RESERVE in mode B");

    note("mode B: mixed packets of 64 to 1024 bytes on every channel");
    queue_mixed(360, 0, NUM_CHAN, 256);
    send_enable = 1'b1;
    wait_all_sent();
    halt_and_drain("mode B");

    // Send 1.5 times the store over every channel to the stalled port, so that the
    // pool runs out and the banks empty, and then drain it.
    note("mode B: the store filled over every channel with the port stalled");
    apply_config(2, 100, 8, 8);
    clear_rtt();
    ready_percent = 0;
    queue_even(96 / NUM_CHAN, 0, NUM_CHAN, 512, 256);
    send_enable = 1'b1;
    wait_all_sent();
    wait_core(300);
    reg_range(POOL_USED, longint'(model.pool_used_lower(COUNT_SLACK)) > model.pool_size() ? model.pool_size()
              : longint'(model.pool_used_lower(COUNT_SLACK)), model.pool_size(), "POOL_USED with the store full in mode B");
    reg_range(CELLS_DROPPED, model.drops_definite, model.drops_possible, "CELLS_DROPPED with the store full in mode B");

    // Keep the store full while the port takes a transfer in about four cycles,
    // so that every freed cell is taken again at once
    note("mode B: 72-byte packets on every channel into the full store, qm_ready high 25% of cycles");
    ready_percent = 25;
    queue_even(96 / NUM_CHAN, 0, NUM_CHAN, 72, 256);
    wait_all_sent();
    ready_percent = 100;
    halt_and_drain("store full in mode B");

    // Take the empty store's counts, since cells that may have been dropped
    // leave the model's upper counts high
    wait_store_empty();
    for (int c = 0; c < NUM_CHAN; c++)
      model.set_count(c, 0);
    apply_config(DEFAULT_SHARE, 120, 64, 96);
    clear_rtt();

    check_counters("mode B");
    reg_expect(RX_DROPS, 0, "RX_DROPS after mode B traffic");
  endtask

  // In scan mode every domain runs on scan_clk and captures on its rising edge.
  // Each beat is driven from the falling edge and withdrawn a quarter period
  // after the rising edge, so that no other edge of scan_clk sees it.
  localparam int SCAN_LENGTHS[6] = '{64, 72, 256, 328, 512, 1024};

  task automatic scan_mode_traffic();
    tx_packet packet;
    int ids[$];
    int beats;

    note("scan mode: packets on scan_clk with scan_en low and the port stalled");
    ready_percent = 0;
    wait_core(4);
    rx_on_scan = 1'b1;
    rx_valid <= 1'b0;

    // Enter scan mode while scan_clk is low
    @(negedge scan_clk);
    scan_mode <= 1'b1;
    repeat (8) @(posedge scan_clk);

    // Send the packets one beat a scan_clk period
    foreach (SCAN_LENGTHS[i]) begin
      packet = make_packet(i, SCAN_LENGTHS[i], 256);
      ids.push_back(packet.id);
      while (!packet.done())
        directed.push_back(take_burst(packet));
    end
    beats = 0;
    while (!sender_idle()) begin
      @(negedge scan_clk);
      send_beat();
      beats++;
      @(posedge scan_clk);
      #(scan_period / 4.0);
      rx_valid <= 1'b0;
    end
    note($sformatf("scan mode: %0d beats sent on scan_clk", beats));

    // Let the core store the cells, then leave scan mode while scan_clk is low
    repeat (200) @(posedge scan_clk);
    @(negedge scan_clk);
    scan_mode <= 1'b0;
    wait_core(20);
    rx_on_scan = 1'b0;
    ready_percent = 100;
    wait_port_quiet();
    expect_all_good(ids, "packets sent in scan mode");
  endtask

  task automatic test_rate_switch();
    note("rate switch: traffic in A");
    queue_mixed(120, 0, NUM_CHAN, 256);
    send_enable = 1'b1;
    wait_all_sent();

    reg_write(IRQ_ENABLE, 32'h20);
    rate_switch(1'b1);
    reg_expect(STATUS, status_for(1, 1), "STATUS after the switch to B");
    reg_expect(RTT_MAX, 64, "RTT_MAX after the switch to B");
    reg_expect(RESERVE, 40, "RESERVE in mode B");

    note("rate switch: traffic in B");
    queue_mixed(80, 0, NUM_CHAN, 256);
    send_enable = 1'b1;
    wait_all_sent();

    rate_switch(1'b0);
    reg_expect(STATUS, status_for(0, 1), "STATUS after the switch back to A");
    reg_expect(RESERVE, 80, "RESERVE in mode A");

    note("rate switch: traffic in A again");
    queue_mixed(120, 0, NUM_CHAN, 256);
    send_enable = 1'b1;
    wait_all_sent();
    halt_and_drain("back in A");

    // A request for the selected source changes nothing but reports done
    reg_write(RATE_SWITCH, 32'h0);
    expect_irq(1'b1, "switch request for the selected source");
    reg_expect(IRQ_STATUS, 32'h20, "IRQ_STATUS[5] after a request for the selected source", 32'h20);
    reg_expect(STATUS, status_for(0, 1), "STATUS after a request for the selected source");
    reg_write(IRQ_STATUS, 32'h20);
    expect_irq(1'b0, "IRQ_STATUS[5] cleared");
    reg_write(IRQ_ENABLE, 32'h0);

    scan_mode_traffic();
    check_counters("rate switch");
    reg_expect(RX_DROPS, 0, "RX_DROPS after the switches");
  endtask

  task automatic check_rx_drops(logic [31:0] drops_start, longint beats_start, int resets, string what);
    logic [31:0] after;
    logic [15:0] delta;
    longint grown;
    longint low;
    longint high;
    reg_read(RX_DROPS, after);
    delta = after[15:0] - drops_start[15:0];
    grown = longint'(delta);
    low = beats_in_rx_reset - beats_start - 3 * resets;
    if (low < 0)
      low = 0;
    high = beats_in_rx_reset - beats_start + 160 * resets;
    if (grown < low || grown > high)
      fail($sformatf("%s: RX_DROPS grew by %0d, expected %0d to %0d", what, grown, low, high));
    else
      note($sformatf("%s: RX_DROPS grew by %0d (%0d beats sent in reset)", what, grown,
                     beats_in_rx_reset - beats_start));
  endtask

  // Wait until the sender has put out every word it may send.
  task automatic wait_link_still(int limit = 20000);
    for (int i = 0; i < limit; i++) begin
      @(posedge core_clk);
      if (link_queue.size() == 0 && directed.size() == 0)
        return;
    end
    fail("the link never went still");
  endtask

  // Put one idle control word on the link. After a drain it takes the place
  // of the first control word, which the parser treats as bad.
  task automatic send_idle();
    push_control(1'b0, 1'b0, 0, 1'b0, 1'b0);
    wait_link_still();
  endtask

  // rx reset with the link quiet around it, so that the model knows which
  // words the parser saw. The lost burst, if any, is sent while the reset is
  // asserted, and lose_close lets a held burst close inside the reset.
  task automatic quiet_rx_reset(string what, tx_burst lost, bit lose_close);
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    logic [31:0] value;
    int beats;
    int waited;

    // Let the parser take every word sent so far
    wait_link_still();
    wait_core(100);
    reg_read(RX_DROPS, drops_before);
    beats = lost_beats;

    note($sformatf("%s: rx reset with the link quiet", what));
    model.rx_reset_seen(cycle);
    @(posedge (rx_on_b ? rx_clk_b : rx_clk_a));
    rx_rst_n <= 1'b0;
    repeat (4) @(posedge (rx_on_b ? rx_clk_b : rx_clk_a));

    // Send the words that the reset must discard
    if (lost != null || lose_close) begin
      link_lost = 1'b1;
      if (lost != null)
        directed.push_back(lost);
      if (lose_close)
        link_hold = 1'b0;
      wait_link_still();
      while (tx_burst_open && !link_hold)
        @(posedge core_clk);
      repeat (4) @(posedge (rx_on_b ? rx_clk_b : rx_clk_a));
      link_lost = 1'b0;
    end
    repeat (4) @(posedge (rx_on_b ? rx_clk_b : rx_clk_a));
    rx_rst_n <= 1'b1;

    // Wait for the drain to end
    waited = 0;
    do begin
      reg_read(STATUS, value);
      waited++;
    end while (value[5] && waited < 100);
    if (value[5])
      fail($sformatf("%s: STATUS still shows the rx domain in reset", what));
    wait_core(200);
    reg_read(RX_DROPS, drops_after);
    if (drops_after[15:0] - drops_before[15:0] != 16'(lost_beats - beats))
      fail($sformatf("%s: RX_DROPS grew by %0d, %0d beats were sent in reset", what, drops_after[15:0] - drops_before[15:0],
                     lost_beats - beats));
  endtask

  // Bench cases B2 to B4 of the burst model
  task automatic rx_reset_cases();
    tx_packet held;
    tx_packet other;
    tx_packet fresh;
    tx_burst burst;
    tx_burst lost;
    logic [31:0] proto_before;
    logic [31:0] proto_after;
    longint model_proto;

    reg_read(PROTO_ERRORS, proto_before);
    model_proto = model.proto_errors;

    // B2: the idle word that carries the EOP is lost in the reset
    note("case B2: the control word with a packet's EOP is lost in an rx reset");
    held = make_packet(4, 256, 256);
    burst = take_burst(held);
    burst.hold_after = 1'b1;
    directed.push_back(burst);
    quiet_rx_reset("B2", null, 1'b1);
    send_idle();
    wait_port_quiet();
    expect_outcome(held.id, ENDED_WITH_ERR, "B2, packet whose EOP was lost");

    // B3: a burst without SOP after the reset must not join the old packet
    note("case B3: rx reset inside a channel 0 packet, then SOP on channel 1 and a burst without SOP on channel 0");
    held = make_packet(0, 512, 128);
    burst = take_burst(held);
    burst.hold_after = 1'b1;
    directed.push_back(burst);
    quiet_rx_reset("B3", null, 1'b0);
    other = make_packet(1, 256, 256);
    burst = take_burst(other);
    burst.idle_before = 1'b1;
    directed.push_back(burst);
    link_hold = 1'b0;
    while (!held.done())
      directed.push_back(take_burst(held));
    wait_link_still();
    fresh = make_packet(0, 256, 256);
    directed.push_back(take_burst(fresh));
    wait_link_still();
    wait_port_quiet();
    expect_outcome(held.id, ENDED_WITH_ERR, "B3, channel 0 packet open at the reset");
    expect_outcome(other.id, DELIVERED_GOOD, "B3, channel 1 packet after the reset");
    expect_outcome(fresh.id, DELIVERED_GOOD, "B3, next channel 0 packet with SOP");

    // B4: the first control word after the drain names the wrong channel
    // with a CRC24 that is good over the words the parser saw.
    note("case B4: corrupted channel in the first SOP control word after a drain");
    lost = new(null);
    lost.chan = 2;
    lost.sop = 1'b1;
    lost.eop_format = 4'b0000;
    lost.hold_after = 1'b1;
    for (int i = 0; i < 7; i++) begin
      lost.words.push_back(data_word(2, next_id, i));
      lost.word_err.push_back(1'b0);
    end
    next_id++;
    quiet_rx_reset("B4", lost, 1'b0);
    held = make_packet(0, 256, 64);
    burst = take_burst(held);
    burst.corrupt_chan = 1;
    burst.own_crc = 1'b1;
    directed.push_back(burst);
    link_hold = 1'b0;
    while (!held.done())
      directed.push_back(take_burst(held));
    wait_link_still();
    send_fresh(0);
    send_fresh(1);
    wait_link_still();
    wait_port_quiet();
    expect_outcome(held.id, NOT_DELIVERED, "B4, packet whose first control word was corrupted");

    reg_read(PROTO_ERRORS, proto_after);
    if (longint'(proto_after - proto_before) != model.proto_errors - model_proto)
      fail($sformatf("PROTO_ERRORS grew by %0d in cases B2 to B4, expected %0d", proto_after - proto_before,
                     model.proto_errors - model_proto));
  endtask

  task automatic test_rx_reset();
    logic [31:0] drops;
    longint beats;

    note("rx reset in mode A");
    queue_even(900 / NUM_CHAN, 0, NUM_CHAN, 256, 256);
    send_enable = 1'b1;
    wait_core(1500);
    reg_read(RX_DROPS, drops);
    beats = beats_in_rx_reset;

    pulse_rx_reset(2.0 * rx_a_period, 1'b0);
    wait_core(1500);
    note($sformatf("after the short rx reset: %0d packets delivered", model.delivered));
    pulse_rx_reset(0.0, 1'b1);
    wait_core(1500);
    halt_and_drain("mode A rx resets");
    check_rx_drops(drops, beats, 2, "rx resets in mode A");
    reg_expect(IRQ_STATUS, 32'h10, "IRQ_STATUS[4] after rx resets", 32'h10);
    reg_expect(STATUS, status_for(0, 1), "STATUS after rx resets in mode A");
    rx_reset_cases();

    rate_switch(1'b1);
    note("rx reset in mode B");
    queue_mixed(300, 0, NUM_CHAN, 256);
    send_enable = 1'b1;
    wait_core(2000);
    reg_read(RX_DROPS, drops);
    beats = beats_in_rx_reset;
    pulse_rx_reset(1.2 * rx_b_period, 1'b0);
    wait_core(2500);
    halt_and_drain("mode B rx reset");
    check_rx_drops(drops, beats, 1, "rx reset in mode B");
    reg_expect(STATUS, status_for(1, 1), "STATUS after an rx reset in mode B");

    // Traffic after the resets must be whole again
    queue_mixed(60, 0, NUM_CHAN, 256);
    send_enable = 1'b1;
    wait_all_sent();
  endtask

  // Park just before the first apb_clk edge that lies at least the given
  // number of periods after since, so that an access started next has its
  // setup phase there.
  task automatic wait_apb_after(realtime since, int periods);
    while ($realtime + apb_period - since < periods * apb_period - 0.001)
      @(posedge apb_clk);
  endtask

  // Hold the core in reset for length_ns. The access in the first apb_clk
  // cycle after the release must end with PSLVERR, and one that starts five
  // cycles after it must complete.
  task automatic pulse_core_reset(real length_ns, bit source_b, bit access_inside, bit first_write);
    logic [31:0] value;
    logic [31:0] expected;
    bit slverr;
    longint transfers;
    longint released;
    realtime release_time;
    int waited;

    note($sformatf("core reset for %.2f ns", length_ns));
    if (access_inside) begin
      // Assert the pin between core clock edges, so that no simulator settles a race
      // between the pin and the edge that samples it
      @(negedge core_clk);
      model.reset_begin(cycle, 64);
      model.core_reset(cycle);
      model.start_sop_trace();
      core_rst_n = 1'b0;
      wait_core(4);
      apb_access(1'b0, ID, 32'h0, 4'h0, value, slverr);
      if (!slverr)
        fail("a register read while the core is in reset ends without PSLVERR");
      #(length_ns);
      @(posedge apb_clk);
      #(apb_period - 0.3);
      core_rst_n = 1'b1;
    end else begin
      @(posedge apb_clk);
      #(apb_period - 0.3 - length_ns);
      model.reset_begin(cycle, 64);
      model.core_reset(cycle);
      model.start_sop_trace();
      core_rst_n = 1'b0;
      #(length_ns);
      core_rst_n = 1'b1;
    end
    release_time = $realtime;
    released = cycle;
    transfers = transfers_out;
    model.reset_end(cycle, 200);
    model.last_core_reset_release = cycle;
    drop_open_assemblies();

    // Access in the first apb_clk cycle after the release
    if (first_write) begin
      apb_access(1'b1, CHAN_SHARE, 32'h14, 4'hF, value, slverr);
      if (!slverr)
        fail("a write in the first apb_clk cycle after a core reset ends without PSLVERR");
      else
        note("write in the first apb_clk cycle after the core reset ends with PSLVERR");
    end else begin
      apb_access(1'b0, STATUS, 32'h0, 4'h0, value, slverr);
      if (!slverr)
        fail($sformatf("a read in the first apb_clk cycle after a core reset ends without PSLVERR (data %08h)", value));
      else
        note("read in the first apb_clk cycle after the core reset ends with PSLVERR");
    end

    // Access five apb_clk cycles after the release
    wait_apb_after(release_time, 5);
    apb_access(1'b0, STATUS, 32'h0, 4'h0, value, slverr);
    expected = status_for(source_b, 0);
    if (slverr)
      fail($sformatf("a read %.1f ns after a core reset ends with PSLVERR", $realtime - release_time));
    else if (value[3:0] !== expected[3:0])
      fail($sformatf("STATUS reads %08h after a core reset, rate select %s expected", value, source_b ? "B" : "A"));
    else
      note($sformatf("STATUS %08h read without error five apb_clk cycles after the core reset", value));

    // The core returns to its reset configuration
    model.chan_share = DEFAULT_SHARE;
    model.borrow_max = 120;
    model.rtt_default = 64;
    model.rtt_window = 96;
    model.reset_rtt();
    reg_expect(CHAN_SHARE, DEFAULT_SHARE, "CHAN_SHARE after a core reset");
    reg_expect(RTT_MAX, 64, "RTT_MAX after a core reset");

    waited = 0;
    while (transfers_out == transfers && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    if (transfers_out == transfers)
      fail("no transfer within 5000 cycles of the core reset");
    else
      note($sformatf("first transfer %0d core cycles after the core reset ended", cycle - released));
  endtask

  // Packets of one burst each, so that every burst control word carries SOP
  task automatic queue_one_burst(int packets, int first_chan, int channels);
    int length;
    for (int i = 0; i < packets; i++) begin
      case (random.range(0, 5))
        0: length = 64;
        1: length = 72;
        2: length = 256;
        3: length = random.range(8, 40);
        default: length = random.range(41, 255);
      endcase
      queue_packet(first_chan + random.range(0, channels - 1), length, 256);
    end
  endtask

  // Check the packets whose SOP went on the link after a core reset in
  // mid-traffic, once the port has drained. The rx side keeps a contiguous
  // tail of the beats sent, and every burst there opens a packet of one
  // burst, so the failed first control word must leave a prefix of these
  // packets missing, every later one whole, and CRC_ERRORS at 1.
  task automatic check_core_reset_word(string where);
    int id;
    int outcome;
    int missing;
    int delivered;
    int late;
    int first_late;

    model.sop_trace_on = 0;
    missing = 0;
    delivered = 0;
    late = 0;
    first_late = -1;
    foreach (model.sop_trace_id[i]) begin
      id = model.sop_trace_id[i];
      outcome = model.outcome.exists(id) ? model.outcome[id] : NOT_DELIVERED;
      if (outcome == NOT_DELIVERED) begin
        if (delivered == 0) begin
          missing++;
        end else begin
          late++;
          if (first_late < 0)
            first_late = i;
        end
        continue;
      end
      if (outcome == ENDED_WITH_ERR)
        fail($sformatf("%s: channel %0d packet %0d, SOP %0d after the core reset, ends with err",
                       where, model.sop_trace_chan[i], id, i));

      // A control word without SOP ahead of the first delivered packet could
      // be the failed one, and would leave the check blind.
      if (delivered == 0 && model.sop_trace_plain[i] != 0)
        fail($sformatf("%s: %0d control words without SOP went ahead of the first delivered packet",
                       where, model.sop_trace_plain[i]));
      delivered++;
    end
    if (late > 0)
      fail($sformatf("%s: %0d packets missing after a delivered one, first channel %0d packet %0d (SOP %0d after the core reset)",
                     where, late, model.sop_trace_chan[first_late], model.sop_trace_id[first_late], first_late));
    if (delivered == 0)
      fail($sformatf("%s: none of the %0d packets begun after the core reset was delivered", where,
                     model.sop_trace_id.size()));
    note($sformatf("%s: %0d packets begun after the core reset, the first %0d missing, %0d delivered",
                   where, model.sop_trace_id.size(), missing, delivered));
    reg_range(CRC_ERRORS, 1, 1, $sformatf("CRC_ERRORS after the core reset in %s", where));
  endtask

  // Core reset with the link still, so that the model knows the first
  // control word that the parser sees after it. The store may still hold
  // cells, which the reset discards.
  task automatic quiet_core_reset(string what);
    logic [31:0] value;
    realtime release_time;
    int waited;

    note($sformatf("%s: core reset with the link still", what));
    @(negedge core_clk);
    model.reset_begin(cycle, 64);
    model.core_reset(cycle);
    core_rst_n = 1'b0;
    wait_core(20);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    release_time = $realtime;
    model.reset_end(cycle, 0);
    model.last_core_reset_release = cycle;
    drop_open_assemblies();

    // Return the model to the reset configuration
    model.chan_share = DEFAULT_SHARE;
    model.borrow_max = 120;
    model.rtt_default = 64;
    model.rtt_window = 96;
    model.reset_rtt();

    // Wait for the drain to end
    wait_apb_after(release_time, 5);
    waited = 0;
    do begin
      reg_read(STATUS, value);
      waited++;
    end while (value[5] && waited < 100);
    if (value[5])
      fail($sformatf("%s: STATUS still shows the rx side in reset", what));
    wait_core(200);
  endtask

  // Case B4 after a core reset: the first burst control word names the wrong
  // channel under a CRC24 that covers the corrupted word.
  task automatic core_reset_first_word();
    tx_packet corrupted;
    tx_packet fresh_zero;
    tx_packet fresh_one;
    tx_burst burst;

    // Stop the link at a packet boundary while the port is slow
    note("case B4 after a core reset: corrupted channel in the first SOP control word");
    ready_percent = 20;
    send_enable = 1'b0;
    wait_sender_idle();
    quiet_core_reset("B4 after a core reset");
    ready_percent = 100;

    // Send the corrupted packet, then one good packet on each channel
    corrupted = make_packet(0, 256, 64);
    burst = take_burst(corrupted);
    burst.corrupt_chan = 1;
    burst.own_crc = 1'b1;
    directed.push_back(burst);
    while (!corrupted.done())
      directed.push_back(take_burst(corrupted));
    wait_link_still();
    fresh_zero = make_packet(0, 256, 256);
    directed.push_back(take_burst(fresh_zero));
    fresh_one = make_packet(1, 256, 256);
    directed.push_back(take_burst(fresh_one));
    wait_link_still();
    wait_port_quiet();

    // Check outcomes and the count of the failed word
    expect_outcome(corrupted.id, NOT_DELIVERED, "B4 after a core reset, packet whose first control word was corrupted");
    expect_outcome(fresh_zero.id, DELIVERED_GOOD, "B4 after a core reset, next channel 0 packet");
    expect_outcome(fresh_one.id, DELIVERED_GOOD, "B4 after a core reset, next channel 1 packet");
    reg_range(CRC_ERRORS, model.crc_errors, model.crc_errors, "CRC_ERRORS after B4 after a core reset");
    reg_range(PROTO_ERRORS, model.proto_errors, model.proto_errors, "PROTO_ERRORS after B4 after a core reset");
  endtask

  task automatic test_core_reset();
    note("core reset in mode A");
    queue_even(768 / NUM_CHAN, 0, NUM_CHAN, 256, 256);
    send_enable = 1'b1;
    reg_write(CHAN_SHARE, 16);
    wait_core(1500);
    pulse_core_reset(30.0, 1'b0, 1'b1, 1'b1);
    wait_core(1500);
    halt_and_drain("mode A core reset");
    check_core_reset_word("mode A");

    // Refill the store ahead of case B4
    queue_even(256 / NUM_CHAN, 0, NUM_CHAN, 256, 256);
    send_enable = 1'b1;
    wait_core(1000);
    core_reset_first_word();
    send_enable = 1'b1;
    wait_core(1000);
    halt_and_drain("mode A after case B4");
    reg_expect(STATUS, status_for(0, 1), "STATUS after a core reset in mode A");

    rate_switch(1'b1);
    note("core reset in mode B, shorter than one rx_clk_b period");
    queue_one_burst(500, 0, NUM_CHAN);
    send_enable = 1'b1;
    wait_core(2000);
    pulse_core_reset(2.0, 1'b1, 1'b0, 1'b0);
    wait_core(2000);
    halt_and_drain("mode B core reset");
    check_core_reset_word("mode B");
    reg_expect(STATUS, status_for(1, 1), "STATUS after a core reset in mode B");
    reg_expect(RATE_SWITCH, 1, "RATE_SWITCH after a core reset in mode B");

    // Traffic after the resets must be whole again
    queue_mixed(60, 0, NUM_CHAN, 256);
    send_enable = 1'b1;
    wait_all_sent();
    full_reset_with_b_stopped();
  endtask

  task automatic test_apb_reset();
    logic [31:0] value;
    logic [31:0] expected;
    bit slverr;
    bit done;

    rate_switch(1'b1);
    reg_write(IRQ_ENABLE, 32'h20);
    reg_write(RATE_SWITCH, 32'h1);
    expect_irq(1'b1, "switch request for the selected source");
    reg_write(CHAN_SHARE, 16);

    note("APB reset in mode B");
    queue_mixed(300, 0, NUM_CHAN, 256);
    send_enable = 1'b1;
    wait_core(2000);

    // Abandon a read in its access phase
    done = 1'b0;
    fork
      begin
        logic [31:0] abandoned;
        bit abandoned_error;
        apb_access(1'b0, STATUS, 32'h0, 4'h0, abandoned, abandoned_error);
        done = 1'b1;
      end
    join_none
    @(posedge apb_clk);
    @(posedge apb_clk);
    #1;
    apb_abandon = 1'b1;
    apb_rst_n = 1'b0;
    while (!done)
      @(posedge apb_clk);
    apb_abandon = 1'b0;
    repeat (3) @(posedge apb_clk);
    #(apb_period - 0.3);
    apb_rst_n = 1'b1;

    // First cycle after the release
    apb_access(1'b0, STATUS, 32'h0, 4'h0, value, slverr);
    expected = status_for(1, 0);
    if (slverr)
      fail("the first APB access after an APB reset ends with PSLVERR");
    else if (value[3:0] !== expected[3:0])
      fail($sformatf("STATUS reads %08h after an APB reset in mode B", value));
    reg_expect(CHAN_SHARE, 16, "CHAN_SHARE kept through an APB reset");
    reg_expect(IRQ_ENABLE, 32'h20, "IRQ_ENABLE kept through an APB reset");
    expect_irq(1'b1, "apb_irq after the APB reset");
    reg_write(IRQ_STATUS, 32'h20);
    expect_irq(1'b0, "IRQ_STATUS[5] cleared");

    // Write in the first cycle after a second APB reset
    note("APB reset, then a write in the first apb_clk cycle after the release");
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    #(apb_period - 1.3);
    apb_rst_n = 1'b1;
    apb_access(1'b1, CHAN_SHARE, 32'h14, 4'hF, value, slverr);
    if (slverr)
      fail("a write in the first apb_clk cycle after an APB reset ends with PSLVERR");
    else
      note($sformatf("write in the first apb_clk cycle after the APB reset completed after %0d wait cycles",
                     apb_last_wait));
    reg_expect(CHAN_SHARE, 32'h14, "CHAN_SHARE written in the first apb_clk cycle after an APB reset");
    reg_write(CHAN_SHARE, DEFAULT_SHARE);

    wait_all_sent();
    halt_and_drain("APB reset");
    check_counters("APB reset");
    reg_expect(RX_DROPS, 0, "RX_DROPS after an APB reset");
    reg_expect(STATUS, status_for(1, 1), "STATUS after an APB reset");
  endtask

  // SOP on an open channel in the beat where an idle control word closes another
  // burst. The mark for the open packet must end it at once, so the link is held
  // right after the SOP control word until that packet has left the port.
  task automatic sop_after_idle_close();
    tx_packet open_one;
    tx_packet closing;
    tx_packet fresh;
    tx_burst burst;

    note("SOP on an open channel after an idle control word, new packet held after its control word");
    open_one = make_packet(10, 512, 256);
    closing = make_packet(11, 96, 256);
    fresh = make_packet(10, 64, 256);

    // Words 0 to 32 open channel 10, 33 to 45 send a whole channel 11 packet, so
    // that beat 5 carries six words of it, the idle close and the SOP word.
    link_hold = 1'b1;
    push_burst(take_burst(open_one));
    push_burst(take_burst(closing));
    push_control(1'b0, 1'b0, 0, 1'b0, 1'b0);
    push_control(1'b1, 1'b1, 10, 1'b0, 1'b0);
    wait_link_still();
    wait_core(300);
    expect_outcome(open_one.id, ENDED_WITH_ERR, "packet open at a later SOP, before the new packet's data");
    expect_outcome(closing.id, DELIVERED_GOOD, "packet closed by the idle word");

    // Send the new packet's data and let the sender close it
    burst = take_burst(fresh);
    foreach (burst.words[i])
      push_data(burst.words[i], 1'b0);
    tx_eop_format = burst.eop_format;
    link_hold = 1'b0;
    wait_link_still();
    wait_port_quiet();
    expect_outcome(fresh.id, DELIVERED_GOOD, "packet whose SOP ended the open one");
  endtask

  task automatic test_errors();
    tx_packet first;
    tx_packet second;
    tx_packet foreign;
    tx_burst burst;

    // The background follows the calendar, so that no cell is dropped.
    note("errors: background traffic on channels 0 and 3");
    far_end_obeys = 1'b1;
    far_loop = 24;
    queue_even(80, 0, 1, 256, 256);
    queue_even(80, 3, 1, 256, 256);
    send_enable = 1'b1;
    wait_core(300);

    note("CRC24 error on a burst control word inside two open packets");
    first = make_packet(1, 768, 256);
    second = make_packet(2, 512, 256);
    directed.push_back(take_burst(first));
    directed.push_back(take_burst(second));
    burst = take_burst(first);
    burst.bad_crc = 1'b1;
    directed.push_back(burst);
    directed.push_back(take_burst(first));
    send_directed(take_burst(second));
    send_fresh(1);
    send_fresh(2);
    wait_core(200);

    // Case B1: an SOP control word of channel 4 turns into one of channel 1,
    // where a packet is open, with a bad CRC24.
    note("case B1: channel field of an SOP control word corrupted while channels 1 and 2 interleave");
    first = make_packet(1, 768, 256);
    second = make_packet(2, 512, 256);
    foreign = make_packet(4, 512, 256);
    directed.push_back(take_burst(first));
    directed.push_back(take_burst(second));
    burst = take_burst(foreign);
    burst.corrupt_chan = 1;
    directed.push_back(burst);
    directed.push_back(take_burst(first));
    directed.push_back(take_burst(foreign));
    directed.push_back(take_burst(second));
    send_directed(take_burst(first));
    send_fresh(1);
    send_fresh(2);
    send_fresh(4);
    wait_core(400);
    expect_outcome(first.id, ENDED_WITH_ERR, "B1, channel 1 packet open at the bad word");
    expect_outcome(second.id, ENDED_WITH_ERR, "B1, channel 2 packet open at the bad word");
    expect_outcome(foreign.id, NOT_DELIVERED, "B1, packet whose SOP word was corrupted");

    note("CRC24 error on an idle control word");
    first = make_packet(4, 512, 256);
    directed.push_back(take_burst(first));
    burst = take_burst(first);
    burst.idle_before = 1'b1;
    burst.idle_bad_crc = 1'b1;
    send_directed(burst);
    send_fresh(4);
    wait_core(200);

    note("PCS flag on a burst control word");
    first = make_packet(6, 512, 256);
    second = make_packet(5, 512, 256);
    directed.push_back(take_burst(first));
    burst = take_burst(second);
    burst.ctrl_err = 1'b1;
    directed.push_back(burst);
    directed.push_back(take_burst(second));
    send_directed(take_burst(first));
    send_fresh(5);
    send_fresh(6);
    wait_core(200);

    note("PCS flag on a data word");
    first = make_packet(7, 256, 256);
    burst = take_burst(first);
    burst.word_err[5] = 1'b1;
    send_directed(burst);
    send_fresh(7);
    wait_core(200);

    // Flag eight words in a row, so that at least two flagged words share a beat.
    note("PCS flags on eight data words in a row");
    first = make_packet(7, 256, 256);
    burst = take_burst(first);
    for (int i = 2; i < 10; i++)
      burst.word_err[i] = 1'b1;
    send_directed(burst);
    send_fresh(7);
    wait_core(200);

    // Flag every word of a burst, so that every pair of word lanes is flagged
    // together in some beat.
    note("PCS flags on every data word of a burst");
    first = make_packet(7, 256, 256);
    burst = take_burst(first);
    foreach (burst.word_err[i])
      burst.word_err[i] = 1'b1;
    send_directed(burst);
    send_fresh(7);
    wait_core(200);

    // The sweep that ends every open packet stalls the parser for a cycle per two
    // channels, so the beats behind the bad word back up into the elastic
    // buffer's skid entries. Whole packets follow directly to show what they held.
    note("CRC24 error with 14 channels open, whole packets behind it");
    begin
      tx_packet opened[$];
      int behind[$];
      for (int c = 1; c < NUM_CHAN; c++)
        if (c != 3) begin
          first = make_packet(c, 512, 256);
          opened.push_back(first);
          directed.push_back(take_burst(first));
        end
      burst = take_burst(opened[0]);
      burst.bad_crc = 1'b1;
      directed.push_back(burst);
      for (int c = 4; c < NUM_CHAN; c++) begin
        first = make_packet(c, 256, 256);
        behind.push_back(first.id);
        directed.push_back(take_burst(first));
      end
      send_directed(take_burst(make_packet(1, 256, 256)));
      wait_core(400);
      foreach (opened[i])
        expect_outcome(opened[i].id, ENDED_WITH_ERR, "packet open at the bad word");
      expect_all_good(behind, "packets behind the sweep");
    end

    note("channels at and above NUM_CHAN");
    send_directed(take_burst(make_packet(NUM_CHAN, 64, 256)));
    send_directed(take_burst(make_packet(255, 256, 256)));
    wait_core(200);

    note("SOP inside an open packet");
    first = make_packet(8, 512, 256);
    directed.push_back(take_burst(first));
    send_fresh(8, 320);
    wait_core(200);

    note("burst without SOP on a channel with no open packet");
    first = make_packet(9, 256, 256);
    burst = take_burst(first);
    burst.sop = 1'b0;
    send_directed(burst);
    send_fresh(9);
    wait_core(200);

    note("burst of 40 bytes without EOP");
    first = make_packet(10, 512, 256);
    first.burst_bytes = '{40, 472};
    directed.push_back(take_burst(first));
    send_directed(take_burst(first));
    send_fresh(10);
    wait_core(200);

    note("EOP_Format 0001");
    burst = take_burst(make_packet(11, 256, 256));
    burst.eop_format = 4'b0001;
    send_directed(burst);
    send_fresh(11);
    wait_core(200);

    note("data word outside a burst");
    burst = take_burst(make_packet(12, 256, 256));
    burst.stray_words = 1;
    send_directed(burst);
    send_fresh(12);
    wait_core(200);

    note("reserved EOP_Format 0010");
    burst = take_burst(make_packet(13, 256, 256));
    burst.eop_format = 4'b0010;
    send_directed(burst);
    send_fresh(13);
    wait_core(200);

    // A burst with a bad CRC24 that names an open packet's channel carries
    // another packet's words; neither it nor the packet's later bursts may
    // join that packet.
    note("foreign data and a missing middle");
    first = make_packet(14, 768, 256);
    foreign = make_packet(15, 512, 256);
    directed.push_back(take_burst(first));
    void'(take_burst(first));
    burst = take_burst(foreign);
    burst.chan = 14;
    burst.sop = 1'b0;
    burst.bad_crc = 1'b1;
    directed.push_back(burst);
    send_directed(take_burst(first));
    send_fresh(14);
    send_fresh(15);

    wait_all_sent();
    halt_and_drain("errors");

    // With the link idle the next beat starts with a burst control word, so a
    // 40-byte burst opens and closes inside one beat.
    note("a 40-byte packet that opens and closes in one beat");
    first = make_packet(5, 40, 256);
    send_directed(take_burst(first));
    wait_core(200);
    expect_outcome(first.id, DELIVERED_GOOD, "40-byte packet in one beat");

    note("a 40-byte packet whose closing control word fails in the same beat");
    first = make_packet(6, 40, 256);
    directed.push_back(take_burst(first));
    burst = take_burst(make_packet(9, 256, 256));
    burst.bad_crc = 1'b1;
    send_directed(burst);
    wait_core(200);
    expect_outcome(first.id, ENDED_WITH_ERR, "40-byte packet closed by a bad CRC24");
    send_fresh(6);
    send_fresh(9);
    wait_link_still();
    wait_port_quiet();
    sop_after_idle_close();

    check_counters("errors");
    reg_expect(IRQ_STATUS, 32'h0C, "IRQ_STATUS after CRC and protocol errors", 32'h0E);
  endtask

  // Fill every channel past its limit with the port stalled, then top each one
  // up once dequeue holds all it can. Every channel then holds exactly its
  // limit, so the pool holds the borrow of each.
  task automatic fill_to_limit(int borrow);
    note($sformatf("admission: every channel filled to its limit of %0d cells with the port stalled", 4 + borrow));
    apply_config(4, borrow, 8, 8);
    clear_rtt();
    ready_percent = 0;
    queue_even(3, 0, NUM_CHAN, 256, 256);
    send_enable = 1'b1;
    wait_all_sent();
    wait_core(300);
    queue_even(1, 0, NUM_CHAN, 256, 256);
    wait_all_sent();
    wait_core(300);
    reg_range(POOL_USED, NUM_CHAN * borrow, NUM_CHAN * borrow, $sformatf("POOL_USED with every channel at share 4 and borrow %0d", borrow));
    ready_percent = 100;
    halt_and_drain($sformatf("limit %0d", 4 + borrow));
  endtask

  // Open a packet on every other channel, end them all with a bad CRC24 and
  // send whole packets straight behind it. The beats wait in the elastic
  // buffer during the sweep, so the target's cells then come two a cycle for
  // several cycles in a row.
  task automatic sweep_backlog(int target);
    tx_packet opened[$];
    tx_packet packet;
    tx_burst burst;
    int behind[$];
    for (int c = 0; c < NUM_CHAN; c++)
      if (c != target) begin
        packet = make_packet(c, 512, 256);
        opened.push_back(packet);
        directed.push_back(take_burst(packet));
      end
    burst = take_burst(opened[0]);
    burst.bad_crc = 1'b1;
    directed.push_back(burst);
    for (int i = 0; i < 3; i++) begin
      packet = make_packet((target + i) % NUM_CHAN, i == 0 ? 1024 : 256, 256);
      behind.push_back(packet.id);
      while (!packet.done())
        directed.push_back(take_burst(packet));
    end
    wait_link_still();
    wait_core(300);
    foreach (opened[i])
      if (!model.outcome.exists(opened[i].id) || model.outcome[opened[i].id] != ENDED_WITH_ERR)
        expect_outcome(opened[i].id, ENDED_WITH_ERR, $sformatf("sweep before channel %0d, open packet", target));
    expect_all_good(behind, $sformatf("packets behind the sweep before channel %0d", target));
  endtask

  localparam int POOL_CELLS_SENT = 16 * NUM_CHAN * (96 / NUM_CHAN);

  task automatic test_admission();
    logic [31:0] value;
    logic [31:0] dropped;
    int sent_cells;
    int least_drops;
    longint pool;
    tx_packet packet;

    note("admission: a refused configuration");
    apply_config(1, 120, 64, 96);
    reg_expect(IRQ_STATUS, 32'h1, "IRQ_STATUS[0] after a refused configuration", 32'h1);
    reg_write(IRQ_STATUS, 32'h1);
    apply_config(8, 2, 64, 96);
    apply_config(4, 12, 8, 8);
    clear_rtt();
    reg_expect(RTT_MAX, 8, "RTT_MAX after clearing with RTT_DEFAULT 8");
    reg_expect(RESERVE, 10, "RESERVE at a round trip of 8");

    note("admission: a configuration applied while cells are stored");
    ready_percent = 0;
    queue_packet(3, 256, 256);
    send_enable = 1'b1;
    wait_all_sent();
    wait_core(200);
    apply_config(4, 12, 8, 8);
    halt_and_drain("stored cells");

    // Fill the channel well past its share, read its count back through
    // POOL_USED once dequeue holds all it can, and then overflow it. From
    // there every drop is known.
    note("admission: one channel overflows with the port stalled");
    apply_config(4, 60, 8, 8);
    ready_percent = 0;
    packet = make_packet(5, 3072, 256);
    for (int b = 0; b < 4; b++)
      directed.push_back(take_burst(packet));
    wait_all_sent();
    wait_core(300);
    reg_read(POOL_USED, value);
    note($sformatf("channel 5 holds %0d of %0d cells in its list", 4 + value, model.count[5]));
    model.set_count(5, 4 + int'(value));
    for (int b = 0; b < 7; b++)
      directed.push_back(take_burst(packet));
    wait_all_sent();
    wait_core(300);
    reg_range(POOL_USED, 60, 60, "POOL_USED with channel 5 full");
    reg_range(CELLS_DROPPED, model.drops_definite, model.drops_possible, "CELLS_DROPPED after the overflow");

    // Free the channel, then send the rest of the packet: it stays dropped.
    ready_percent = 100;
    wait_core(400);
    ready_percent = 0;
    send_directed(take_burst(packet));
    wait_core(200);
    send_fresh(5);
    wait_core(300);
    ready_percent = 100;
    halt_and_drain("one channel");
    reg_range(CELLS_DROPPED, model.drops_definite, model.drops_possible, "CELLS_DROPPED after the packet's tail");
    reg_expect(IRQ_STATUS, 32'h2, "IRQ_STATUS[1] after admission drops", 32'h2);

    // The store holds 1,024 cells, so with the port stalled all but that many
    // (and the cells dequeue holds) must be dropped at admission.
    note("admission: the pool runs out over every channel");
    apply_config(2, 100, 8, 8);
    clear_rtt();
    pool = 1024 - 2 * NUM_CHAN;
    ready_percent = 0;
    reg_read(CELLS_DROPPED, dropped);
    queue_even(96 / NUM_CHAN, 0, NUM_CHAN, 512, 256);
    send_enable = 1'b1;
    wait_all_sent();
    wait_core(300);
    sent_cells = POOL_CELLS_SENT;
    least_drops = sent_cells - 1024 - COUNT_SLACK;
    reg_range(CELLS_DROPPED, longint'(dropped) + longint'(least_drops), longint'(dropped) + longint'(sent_cells),
              $sformatf("CELLS_DROPPED with %0d cells sent to a store of 1,024", sent_cells));
    reg_range(POOL_USED, longint'(model.pool_used_lower(COUNT_SLACK)) > pool ? pool : longint'(model.pool_used_lower(COUNT_SLACK)), pool,
              "POOL_USED with the pool used up");
    reg_range(CELLS_DROPPED, model.drops_definite, model.drops_possible, "CELLS_DROPPED with the pool used up");
    reg_read(STATUS, value);
    if (value[6])
      fail("STATUS shows the store empty with cells stored");
    ready_percent = 100;
    halt_and_drain("pool");

    // A channel alone may borrow up to the pool size, 1,024 less NUM_CHAN shares,
    // so with a borrow above it the channel's pool cells stop at exactly that size.
    note("admission: one channel takes the whole pool at share 2");
    apply_config(2, 1000, 8, 8);
    clear_rtt();
    ready_percent = 0;
    for (int p = 0; p < 12; p++)
      queue_packet(6, 3072, 256);
    send_enable = 1'b1;
    wait_all_sent();
    wait_core(300);
    reg_range(POOL_USED, model.pool_size(), model.pool_size(), "POOL_USED with one channel holding the whole pool");
    reg_range(CELLS_DROPPED, model.drops_definite, model.drops_possible, "CELLS_DROPPED with the whole pool taken");

    // Take the count from the design, since the cells that may have been
    // dropped leave the model's upper count above it
    model.set_count(6, model.chan_share + model.pool_size());
    ready_percent = 100;
    halt_and_drain("whole pool");

    // Limits of both parities, so that the cell that fills a channel is the
    // first of a beat's two cells in one of them
    fill_to_limit(15);
    fill_to_limit(16);

    // With borrow 0 and nearly the whole store shared out, a cell that is taken
    // for a pool cell is dropped, so a guaranteed cell must be admitted on its
    // share alone. Each share is one cell short of 1024 / NUM_CHAN, so that the
    // pool can fund the reserve of a round trip of 8.
    note("admission: CRC24 sweeps with borrow 0 and whole packets behind them");
    apply_config(1024 / NUM_CHAN - 1, 0, 8, 8);
    clear_rtt();
    reg_read(CELLS_DROPPED, dropped);
    for (int c = 0; c < NUM_CHAN; c++)
      sweep_backlog(c);
    reg_expect(CELLS_DROPPED, dropped, "CELLS_DROPPED after the sweeps with borrow 0");
    halt_and_drain("sweeps with borrow 0");
    admission_tail_bank();

    apply_meets_first_cell();
    check_counters("admission");
    apply_config(DEFAULT_SHARE, 120, 64, 96);
    clear_rtt();
  endtask

  // One channel alone, 64-byte bursts, with the port stalled until the far end
  // has stopped. Returns the round trip that the model derives from the link.
  task automatic single_channel_phase(int chan, int loop, int stall, output int measured);
    int watermark;
    far_loop = loop;
    far_end_obeys = 1'b1;
    clear_crossings();
    xoff_check = 1'b1;
    ready_percent = 0;
    watermark = model.watermark(chan);
    for (int p = 0; p < 16; p++)
      queue_packet(chan, 512, 64);
    send_enable = 1'b1;
    wait_channel_count(chan, watermark);
    wait_core(stall);
    check_calendar($sformatf("channel %0d alone, loop %0d", chan, loop));
    measured = int'(model.admit_cycle[chan] - crossing_at[chan]);
    note($sformatf("channel %0d: far end stopped, %0d cells held, model round trip %0d", chan, model.count[chan],
                   measured));
  endtask

  task automatic release_port(string where);
    xoff_check = 1'b0;
    ready_percent = 100;
    send_enable = 1'b0;
    wait_sender_idle();
    discard_unsent();
    wait_port_quiet();
    note($sformatf("%s: released, %0d packets delivered", where, model.delivered));
  endtask

  localparam int RTT_PATTERNS[2] = '{42, 85};

  task automatic test_flow_control();
    int late = NUM_CHAN - 3;
    logic [31:0] value;
    int measured;
    int pool_target;
    int waited;

    note("flow control: every channel, far end loop 40, port stalled");
    far_end_obeys = 1'b1;
    far_loop = 40;
    clear_crossings();
    xoff_check = 1'b1;
    ready_percent = 0;
    queue_even(3000 / (8 * NUM_CHAN) + 1, 0, NUM_CHAN, 256, 256);
    send_enable = 1'b1;
    wait_core(3000);
    check_calendar("every channel stalled");
    reg_range(POOL_USED, longint'(model.pool_used_lower(COUNT_SLACK)), longint'(model.pool_used_upper()), "POOL_USED with every channel stalled");
    reg_expect(CELLS_DROPPED, 0, "CELLS_DROPPED with every channel stalled");
    wait_core(2000);
    check_calendar("every channel after a long stall");
    release_port("every channel");
    check_calendar("every channel drained");

    // Run channel 7 at a watermark of 48 cells (borrow 96), away from the default
    note("flow control: channel 7 alone, borrow 96, far end loop 8");
    wait_store_empty();
    apply_config(DEFAULT_SHARE, 96, 64, 96);
    reg_write(RTT_SELECT, 7);
    single_channel_phase(7, 8, 600, measured);
    reg_expect(RTT_VALUE, 64, "RTT_VALUE with a loop of 8");
    reg_expect(CELLS_DROPPED, 0, "CELLS_DROPPED with a loop of 8");
    release_port("loop 8");

    // The same watermark of 48 cells on every channel, under the pool's reserve
    note("flow control: every channel at a watermark of 48 cells, far end loop 40, port stalled");
    far_loop = 40;
    clear_crossings();
    xoff_check = 1'b1;
    ready_percent = 0;
    queue_even(8, 0, NUM_CHAN, 256, 256);
    send_enable = 1'b1;
    wait_core(2500);
    check_calendar("every channel at watermark 48");
    reg_expect(CELLS_DROPPED, 0, "CELLS_DROPPED with every channel at watermark 48");
    release_port("every channel at watermark 48");
    wait_store_empty();
    apply_config(DEFAULT_SHARE, 120, 64, 96);

    note("flow control: one channel alone, far end loop 40");
    reg_write(RTT_SELECT, 1);
    single_channel_phase(1, 40, 600, measured);
    reg_expect(RTT_VALUE, 64, "RTT_VALUE with a loop shorter than RTT_DEFAULT");
    wait_core(3000);
    reg_expect(RTT_VALUE, 64, "RTT_VALUE after a long stall");
    reg_expect(CELLS_DROPPED, 0, "CELLS_DROPPED with one channel stalled");
    release_port("loop 40");

    // The model's crossing may come up to COUNT_SLACK cells before the
    // design's, so the link round trip is an upper bound.
    note("flow control: one channel alone, far end loop 60");
    single_channel_phase(1, 60, 600, measured);
    reg_read(RTT_VALUE, value);
    if (int'(value) < 61 || int'(value) > 60 + 24 || int'(value) < measured - COUNT_SLACK - 8 || int'(value) > measured + 4)
      fail($sformatf("RTT_VALUE reads %0d with a far-end loop of 60 and a round trip of %0d on the link", value, measured));
    else
      note($sformatf("RTT_VALUE %0d for a loop of 60 (link round trip %0d)", value, measured));
    model.rtt[1] = int'(value);
    reg_expect(RTT_MAX, value, "RTT_MAX follows the largest round trip");
    reg_expect(RESERVE, (value * 5 + 3) / 4, "RESERVE at the measured round trip");
    wait_core(3000);
    reg_expect(RTT_VALUE, value, "RTT_VALUE after a long stall");
    reg_expect(CELLS_DROPPED, 0, "CELLS_DROPPED with a loop of 60");
    release_port("loop 60");
    clear_rtt();
    reg_expect(RTT_VALUE, 64, "RTT_VALUE after RTT_CTRL");
    reg_expect(RTT_MAX, 64, "RTT_MAX after RTT_CTRL");
    reg_expect(RESERVE, 80, "RESERVE after RTT_CTRL");

    // Check each bit of RTT_DEFAULT up to the largest value that still passes
    wait_store_empty();
    foreach (RTT_PATTERNS[i]) begin
      apply_config(DEFAULT_SHARE, 120, RTT_PATTERNS[i], 96);
      clear_rtt();
      reg_expect(RTT_VALUE, RTT_PATTERNS[i], $sformatf("RTT_VALUE after RTT_CTRL with RTT_DEFAULT %0d", RTT_PATTERNS[i]));
      reg_expect(RTT_MAX, RTT_PATTERNS[i], $sformatf("RTT_MAX after RTT_CTRL with RTT_DEFAULT %0d", RTT_PATTERNS[i]));
      reg_expect(RESERVE, (RTT_PATTERNS[i] * 5 + 3) / 4, $sformatf("RESERVE with RTT_DEFAULT %0d", RTT_PATTERNS[i]));

      // Every channel takes the default, not only the selected one
      for (int c = 0; c < NUM_CHAN; c++) begin
        reg_write(RTT_SELECT, c);
        reg_expect(RTT_VALUE, RTT_PATTERNS[i], $sformatf("RTT_VALUE of channel %0d with RTT_DEFAULT %0d", c, RTT_PATTERNS[i]));
      end
    end
    reg_write(RTT_SELECT, 0);
    apply_config(DEFAULT_SHARE, 120, 64, 96);
    clear_rtt();

    // One channel stays idle until the pool falls to the reserve, then sends
    // at the full rate. With few channels the share is cut to 2 and the borrow
    // raised so that the pool, not the watermarks, stops the others.
    note($sformatf("flow control: share %0d, borrow %0d, round trip 80, a late channel at full rate",
                   NUM_CHAN >= 64 ? 8 : 2, NUM_CHAN >= 64 ? 150 : 300));
    apply_config(NUM_CHAN >= 64 ? 8 : 2, NUM_CHAN >= 64 ? 150 : 300, 80, 96);
    clear_rtt();
    far_loop = 60;
    clear_crossings();
    xoff_check = 1'b1;
    ready_percent = 0;
    for (int p = 0; p < 1600 / (8 * (NUM_CHAN - 1)) + 2; p++)
      for (int c = 0; c < NUM_CHAN; c++)
        if (c != late)
          queue_packet(c, 256, 256);
    send_enable = 1'b1;
    pool_target = model.pool_size() - model.reserve();
    waited = 0;
    forever begin
      reg_read(POOL_USED, value);
      if (int'(value) >= pool_target)
        break;
      waited++;
      if (waited > 400) begin
        fail($sformatf("POOL_USED never reaches %0d (reads %0d)", pool_target, value));
        break;
      end
    end
    note($sformatf("pool at the reserve (%0d cells used), channel %0d starts", value, late));
    for (int p = 0; p < 24; p++)
      queue_packet(late, 256, 256);
    wait_core(2500);
    check_calendar("late channel");
    reg_expect(CELLS_DROPPED, 0, "CELLS_DROPPED with a late channel");
    xoff_check = 1'b0;
    ready_percent = 100;
    wait_all_sent();
    far_end_obeys = 1'b0;
    halt_and_drain("flow control");
    check_counters("flow control");
    note($sformatf("longest time from a watermark cell on the link to XOFF at the port: %0d cycles", xoff_latency_max));
    apply_config(DEFAULT_SHARE, 120, 64, 96);
    configurations_never_hold_xoff();
  endtask

  // Check that every packet of a directed case came out whole.
  task automatic expect_all_good(int ids[$], string what);
    int good;
    good = 0;
    foreach (ids[i])
      if (model.outcome.exists(ids[i]) && model.outcome[ids[i]] == DELIVERED_GOOD)
        good++;
      else
        expect_outcome(ids[i], DELIVERED_GOOD, what);
    note($sformatf("%s: %0d of %0d packets delivered whole", what, good, ids.size()));
  endtask

  function automatic longint cells_held();
    longint total;
    total = 0;
    for (int c = 0; c < NUM_CHAN; c++)
      total += model.count[c];
    return total;
  endfunction

  // 72-byte packets are ten words on the link, three cells each
  localparam int LINE_RATE_72 = 1252;

  // Send beats of four 8-byte packets over every channel, gap rx cycles after
  // an rx edge. The lag runs from the cycle in which the link has nothing left
  // to send to the last transfer at the port.
  task automatic short_packet_train(int beats, int gap, string what, output longint lag);
    tx_packet packet;
    int ids[$];
    longint still;

    // Start gap cycles after an rx edge
    @(posedge rx_clk_a);
    repeat (gap) @(posedge rx_clk_a);

    // Queue the packets and let the link go
    for (int i = 0; i < 4 * beats; i++) begin
      packet = make_packet(i % NUM_CHAN, 8, 256);
      channel_packets[i % NUM_CHAN].push_back(packet);
      ids.push_back(packet.id);
    end
    send_enable = 1'b1;

    // Time the last transfer from the end of the link traffic
    while (!sender_idle())
      @(posedge core_clk);
    still = cycle;
    send_enable = 1'b0;
    wait_port_quiet(50);
    lag = last_transfer_cycle - still;
    expect_all_good(ids, what);
  endtask

  task automatic test_backpressure();
    longint lone_lag;
    longint lag;
    longint start_cycle;
    longint start_cells;
    longint start_offered;
    longint backlog_before;
    longint window;
    longint moved;
    longint offered;
    tx_packet packet;
    tx_burst burst;
    int ids[$];

    // One channel alone cannot be served every cycle, so the far end follows
    // the calendar here.
    note("backpressure: back-to-back 72-byte packets on one channel");
    far_end_obeys = 1'b1;
    far_loop = 24;
    for (int i = 0; i < 250; i++)
      queue_packet(3, 72, 256);
    send_enable = 1'b1;
    wait_core(200);
    start_cycle = cycle;
    start_cells = cells_out;
    wait_all_sent();
    note($sformatf("one channel: %0d cells per 1000 cycles at the port", (cells_out - start_cells) * 1000 / (cycle - start_cycle)));
    halt_and_drain("one channel");

    // Case P1: cells of two channels meet in one cycle, often with both
    // tails in one link memory. The bank choice cannot be forced from the
    // ports, so the case relies on numbers.
    note("case P1: 40-byte packets alternating on channels 5 and 6");
    ids.delete();
    for (int i = 0; i < 150; i++)
      for (int c = 5; c <= 6; c++) begin
        packet = make_packet(c, 40, 256);
        channel_packets[c].push_back(packet);
        ids.push_back(packet.id);
      end
    send_enable = 1'b1;
    wait_all_sent();
    halt_and_drain("P1");
    expect_all_good(ids, "P1");

    // Case P2: one-cell packets on one channel with gaps of 0 to 23 words,
    // so that a new first cell meets the dequeue of the cell before it.
    note("case P2: one-cell packets on channel 7 with qm_ready high and a sweep of gaps");
    ids.delete();
    for (int i = 0; i < 240; i++) begin
      packet = make_packet(7, 8 + 8 * (i % 4), 256);
      packet.gap_words = i % 24;
      channel_packets[7].push_back(packet);
      ids.push_back(packet.id);
    end
    send_enable = 1'b1;
    wait_all_sent();
    halt_and_drain("P2");
    expect_all_good(ids, "P2");
    far_end_obeys = 1'b0;

    // Stall the port while a channel holds one cell and then two, first as a
    // whole packet and then as the open start of one.
    note("backpressure: stalls with one and two cells stored on channel 9");
    for (int cells = 1; cells <= 2; cells++) begin
      ready_percent = 0;
      wait_core(4);
      packet = make_packet(9, 32 * cells, 256);
      send_directed(take_burst(packet));
      wait_link_still();
      wait_core(200);
      if (model.outcome.exists(packet.id))
        fail($sformatf("packet %0d left the stalled port", packet.id));
      ready_percent = 100;
      wait_port_quiet();
      expect_outcome(packet.id, DELIVERED_GOOD, $sformatf("packet of %0d cells after a stall", cells));
    end
    ready_percent = 0;
    wait_core(4);
    packet = make_packet(9, 192, 64);
    burst = take_burst(packet);
    burst.hold_after = 1'b1;
    send_directed(burst);
    wait_link_still();
    wait_core(200);
    ready_percent = 100;
    wait_core(200);
    ready_percent = 0;
    link_hold = 1'b0;
    while (!packet.done())
      directed.push_back(take_burst(packet));
    wait_link_still();
    wait_core(200);
    ready_percent = 100;
    wait_port_quiet();
    expect_outcome(packet.id, DELIVERED_GOOD, "packet held open with two cells stored");

    // A beat of four 8-byte packets gives four cells and four closes, more than the
    // parser and enqueue take at the beat rate, so beats back up into the elastic
    // buffer. A train of 100 beats must still fit in its 64 beats.
    note("backpressure: 400 back-to-back 8-byte packets over every channel");
    ids.delete();
    for (int i = 0; i < 400; i++) begin
      packet = make_packet(i % NUM_CHAN, 8, 256);
      channel_packets[i % NUM_CHAN].push_back(packet);
      ids.push_back(packet.id);
    end
    send_enable = 1'b1;
    wait_all_sent();
    halt_and_drain("8-byte packets");
    expect_all_good(ids, "8-byte packets");
    reg_expect(RX_DROPS, 0, "RX_DROPS after 8-byte packets");

    // A segment opens at most one burst, so the parser takes one of these beats
    // every four cycles while the link brings one every 1.92, and it stalls the
    // buffer with beats waiting in the macros. What the queue holds at the first
    // stall depends on the core cycle in which the train starts, which the pointer
    // synchronizers keep out of the bench's hands, so each train starts one rx
    // cycle later than the one before, 24 in all.
    note("backpressure: 24 trains of 32 beats of 8-byte packets, each started one rx cycle later");
    short_packet_train(1, 0, "lone beat of 8-byte packets", lone_lag);
    for (int train = 0; train < 24; train++) begin
      short_packet_train(32, train, $sformatf("train %0d", train), lag);

      // Check that beats waited in the macros: at four cycles a beat, 40 cycles
      // more than a lone beat are more beats than the parser and the queue hold.
      if (lag < lone_lag + 40)
        fail($sformatf("train %0d: last transfer %0d cycles after the link went still, a lone beat's %0d, so no beat waited in the buffer",
                       train, lag, lone_lag));
      else
        note($sformatf("train %0d: last transfer %0d cycles after the link went still, a lone beat's %0d",
                       train, lag, lone_lag));
    end
    reg_expect(RX_DROPS, 0, "RX_DROPS after the trains of 8-byte packets");

    note("backpressure: back-to-back 72-byte packets on 16 channels");
    for (int i = 0; i < 480; i++)
      queue_packet(i % 16, 72, 256);
    send_enable = 1'b1;
    wait_all_sent();
    halt_and_drain("16 channels");

    note("backpressure: random qm_ready, far end on the calendar");
    far_end_obeys = 1'b1;
    far_loop = 24;
    ready_percent = 60;
    queue_mixed(300, 0, NUM_CHAN, 256);
    send_enable = 1'b1;
    wait_all_sent();
    halt_and_drain("random qm_ready");

    // Case S5: the backlog of a 200-cycle stall must drain while the link
    // goes on at the full rate of 72-byte packets. The far end still follows
    // the calendar, so that a slow store shows as a low rate and not as drops.
    note("case S5: 72-byte packets on every channel, a stall of 200 cycles, then the backlog");
    for (int i = 0; i < 1280; i++)
      queue_packet(i % NUM_CHAN, 72, 256);
    send_enable = 1'b1;
    wait_core(600);
    ready_percent = 0;
    wait_core(200);
    ready_percent = 100;
    backlog_before = cells_held();
    start_cycle = cycle;
    start_cells = cells_out;
    start_offered = model.cells_offered;
    for (int k = 0; k < 4; k++) begin
      wait_core(250);
      note($sformatf("S5: %0d cells out, %0d offered, %0d held after %0d cycles", cells_out - start_cells,
                     model.cells_offered - start_offered, cells_held(), cycle - start_cycle));
    end
    window = cycle - start_cycle;
    moved = cells_out - start_cells;
    offered = model.cells_offered - start_offered;
    if (packets_waiting() == 0)
      fail("S5: the far end ran dry inside the window");
    $display("FIGURE backlog_cells_per_kcycle %0d", moved * 1000 / window);
    note($sformatf("S5: %0d cells offered per 1000 cycles, backlog %0d cells at the release and %0d after %0d cycles",
                   offered * 1000 / window, backlog_before, cells_held(), window));
    if (offered * 1000 / window < LINE_RATE_72 - 30)
      fail($sformatf("S5: the far end offered %0d cells per 1000 cycles, not the line rate of %0d", offered * 1000 / window,
                     LINE_RATE_72));
    if (moved < offered)
      fail($sformatf("S5: the port moved %0d cells in the %0d cycles after the stall, against %0d offered, so the backlog grows",
                     moved, window, offered));
    halt_and_drain("S5");
    far_end_obeys = 1'b0;
    round_robin_load();
    check_counters("backpressure");
  endtask

  typedef struct {
    logic [11:0] address;
    logic [31:0] value;
  } register_value_t;

  task automatic test_registers();
    register_value_t resets[$];
    logic [31:0] value;
    logic [31:0] prior;
    bit slverr;
    logic [11:0] unmapped[$];
    longint clear_start;
    longint clear_end;
    longint in_low;
    longint in_high;
    longint out_low;
    longint out_high;

    note("registers: reset values");
    resets = '{'{ID, {24'h494B52, 8'(NUM_CHAN)}}, '{STATUS, 32'h42}, '{RATE_SWITCH, 0}, '{CHAN_SHARE, DEFAULT_SHARE},
               '{BORROW_MAX, 120}, '{RTT_DEFAULT, 64}, '{RTT_WINDOW, 96}, '{CONFIG_APPLY, 0}, '{RTT_CTRL, 0},
               '{RTT_SELECT, 0}, '{RTT_VALUE, 64}, '{RTT_MAX, 64}, '{RESERVE, 80}, '{POOL_USED, 0},
               '{CELLS_IN, 0}, '{CELLS_OUT, 0}, '{PACKETS_OUT, 0}, '{CELLS_DROPPED, 0}, '{CRC_ERRORS, 0},
               '{PROTO_ERRORS, 0}, '{PCS_ERRORS, 0}, '{RX_DROPS, 0}, '{BURSTS, 0}, '{IRQ_STATUS, 0},
               '{IRQ_ENABLE, 0}};
    foreach (resets[i])
      reg_expect(resets[i].address, resets[i].value, "reset value");

    note("registers: unmapped addresses");
    unmapped = '{12'h00C, 12'h03C, 12'h064, 12'h068, 12'h06C, 12'h078, 12'h07C, 12'h080, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], 32'h0, 4'h0, value, slverr);
      if (!slverr || value !== 32'h0)
        fail($sformatf("read of unmapped %03h: PSLVERR %b, data %08h", unmapped[i], slverr, value));
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, 4'hF, value, slverr);
      if (!slverr)
        fail($sformatf("write of unmapped %03h ends without PSLVERR", unmapped[i]));
    end

    note("registers: read-write fields and strobes");
    reg_write(CHAN_SHARE, 32'hFFFF_FFFF);
    reg_expect(CHAN_SHARE, 32'h3FF, "CHAN_SHARE field");
    reg_write(CHAN_SHARE, 32'h203);
    reg_write(CHAN_SHARE, 32'h0000_01FF, 4'b0001);
    reg_expect(CHAN_SHARE, 32'h2FF, "CHAN_SHARE after a byte-0 write");
    reg_write(CHAN_SHARE, 32'h0000_0100, 4'b0010);
    reg_expect(CHAN_SHARE, 32'h1FF, "CHAN_SHARE after a byte-1 write");
    reg_write(CHAN_SHARE, 32'h0, 4'b0000);
    reg_expect(CHAN_SHARE, 32'h1FF, "CHAN_SHARE after a write without strobes");
    reg_write(CHAN_SHARE, DEFAULT_SHARE);
    reg_write(BORROW_MAX, 32'hFFFF_FFFF);
    reg_expect(BORROW_MAX, 32'h7FF, "BORROW_MAX field");
    reg_write(BORROW_MAX, 32'h0000_0500, 4'b0010);
    reg_expect(BORROW_MAX, 32'h5FF, "BORROW_MAX after a byte-1 write");
    reg_write(BORROW_MAX, 32'h0000_0078, 4'b0001);
    reg_expect(BORROW_MAX, 32'h578, "BORROW_MAX after a byte-0 write");
    reg_write(BORROW_MAX, 120);
    reg_write(RTT_DEFAULT, 32'hFFFF_FFFF);
    reg_expect(RTT_DEFAULT, 32'h3FF, "RTT_DEFAULT field");
    reg_write(RTT_DEFAULT, 32'h0000_0100, 4'b0010);
    reg_expect(RTT_DEFAULT, 32'h1FF, "RTT_DEFAULT after a byte-1 write");
    reg_write(RTT_DEFAULT, 32'h0000_0040, 4'b0001);
    reg_expect(RTT_DEFAULT, 32'h140, "RTT_DEFAULT after a byte-0 write");
    reg_write(RTT_DEFAULT, 64);
    reg_write(RTT_WINDOW, 32'hFFFF_FFFF);
    reg_expect(RTT_WINDOW, 32'h3FF, "RTT_WINDOW field");
    reg_write(RTT_WINDOW, 32'h0000_0200, 4'b0010);
    reg_expect(RTT_WINDOW, 32'h2FF, "RTT_WINDOW after a byte-1 write");
    reg_write(RTT_WINDOW, 32'h0000_0060, 4'b0001);
    reg_expect(RTT_WINDOW, 32'h260, "RTT_WINDOW after a byte-0 write");
    reg_write(RTT_WINDOW, 96);
    reg_write(RTT_SELECT, 32'hFFFF_FFFF);
    reg_expect(RTT_SELECT, NUM_CHAN - 1, "RTT_SELECT field");
    reg_write(RTT_SELECT, 32'h0000_FF00, 4'b0010);
    reg_expect(RTT_SELECT, NUM_CHAN - 1, "RTT_SELECT after a byte-1 write");
    reg_write(RTT_SELECT, 0);
    reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(IRQ_ENABLE, 32'h3F, "IRQ_ENABLE field");
    reg_write(IRQ_ENABLE, 32'h0000_FF00, 4'b0010);
    reg_expect(IRQ_ENABLE, 32'h3F, "IRQ_ENABLE after a byte-1 write");
    reg_write(IRQ_ENABLE, 0);

    note("registers: read-only and write-only registers");
    foreach (resets[i])
      if (resets[i].address inside {ID, STATUS, RTT_VALUE, RTT_MAX, RESERVE, POOL_USED, RX_DROPS}) begin
        reg_write(resets[i].address, 32'hFFFF_FFFF);
        reg_expect(resets[i].address, resets[i].value, "read-only register after a write");
      end
    reg_write(RTT_CTRL, 32'h1);
    reg_expect(RTT_CTRL, 0, "RTT_CTRL reads 0");
    reg_expect(RTT_VALUE, 64, "RTT_VALUE after RTT_CTRL");
    reg_write(CONFIG_APPLY, 32'h1);
    reg_expect(CONFIG_APPLY, 0, "CONFIG_APPLY reads 0");
    reg_expect(STATUS, 32'h42, "STATUS after applying the reset configuration");

    // Dequeue may hold a few cells outside the store, so store enough to be
    // sure that some stay in it.
    note("registers: STATUS[6] with cells stored");
    ready_percent = 0;
    queue_packet(10, 1024, 256);
    queue_packet(10, 1024, 256);
    send_enable = 1'b1;
    wait_all_sent();
    wait_core(200);
    reg_expect(STATUS, 32'h02, "STATUS with cells stored");
    reg_range(POOL_USED, longint'(model.pool_used_lower(COUNT_SLACK)), longint'(model.pool_used_upper()), "POOL_USED with 64 cells on one channel");
    halt_and_drain("store");
    reg_expect(STATUS, 32'h42, "STATUS after the store drained");

    note("registers: counter clear against traffic");
    queue_even(384 / NUM_CHAN, 0, NUM_CHAN, 256, 256);
    send_enable = 1'b1;
    wait_core(1500);
    clear_start = cycle;
    in_high = cells_in_at[int'((clear_start - longint'(LINK_TO_ENQUEUE)) % 256)];
    out_high = cells_out;
    reg_write(CELLS_IN, 32'h0);
    reg_write(CELLS_OUT, 32'h0, 4'b1000);
    clear_end = cycle;
    in_low = model.cells_in;
    out_low = cells_out;
    reg_read(PACKETS_OUT, prior);
    reg_write(PACKETS_OUT, 32'h0, 4'b0000);
    reg_read(PACKETS_OUT, value);
    if (value < prior)
      fail($sformatf("PACKETS_OUT falls from %0d to %0d after a write without strobes", prior, value));
    halt_and_drain("counter clear");
    reg_range(CELLS_IN, model.cells_in - in_low, model.cells_in - in_high, "CELLS_IN counted after the clear");
    reg_range(CELLS_OUT, cells_out - out_low, cells_out - out_high, "CELLS_OUT counted after the clear");
    reg_range(PACKETS_OUT, packets_out, packets_out, "PACKETS_OUT never cleared");

    // Earlier traffic sets IRQ_STATUS[2] when a control word failed, the
    // first one after power-up included
    note("registers: interrupts");
    reg_expect(IRQ_STATUS, model.crc_errors > 0 ? 32'h4 : 32'h0, "IRQ_STATUS[2] after the earlier traffic", 32'h4);
    reg_write(IRQ_STATUS, 32'h3F);
    reg_write(IRQ_ENABLE, 32'h3F);
    apply_config(1, 120, 64, 96);
    reg_expect(IRQ_STATUS, 32'h1, "IRQ_STATUS after a refused configuration", 32'h3F);
    expect_irq(1'b1, "configuration refused");
    reg_write(IRQ_STATUS, 32'h1, 4'b0000);
    reg_expect(IRQ_STATUS, 32'h1, "IRQ_STATUS after a W1C without strobes", 32'h1);
    reg_write(IRQ_STATUS, 32'h0);
    reg_expect(IRQ_STATUS, 32'h1, "IRQ_STATUS after writing 0", 32'h1);
    reg_write(IRQ_ENABLE, 32'h3E);
    expect_irq(1'b0, "IRQ_STATUS[0] masked");
    reg_write(IRQ_ENABLE, 32'h3F);
    expect_irq(1'b1, "IRQ_STATUS[0] unmasked");
    reg_write(IRQ_STATUS, 32'h1);
    expect_irq(1'b0, "IRQ_STATUS[0] cleared");
    apply_config(DEFAULT_SHARE, 120, 64, 96);
    reg_write(IRQ_STATUS, 32'h1);

    begin
      tx_burst burst;
      burst = take_burst(make_packet(11, 256, 256));
      burst.bad_crc = 1'b1;
      send_directed(burst);
      send_fresh(11);
      wait_core(200);
      reg_expect(IRQ_STATUS, 32'h4, "IRQ_STATUS after a CRC24 error", 32'h3F);
      expect_irq(1'b1, "CRC24 error");
      reg_write(IRQ_STATUS, 32'h4);
      expect_irq(1'b0, "IRQ_STATUS[2] cleared");
      burst = take_burst(make_packet(12, 256, 256));
      burst.eop_format = 4'b0010;
      send_directed(burst);
      send_fresh(12);
      wait_core(200);
      reg_expect(IRQ_STATUS, 32'h8, "IRQ_STATUS after a protocol error", 32'h3F);
      reg_write(IRQ_STATUS, 32'h8);
      expect_irq(1'b0, "IRQ_STATUS[3] cleared");
    end
    reg_write(RATE_SWITCH, 32'h0);
    expect_irq(1'b1, "switch request for the selected source");
    reg_expect(IRQ_STATUS, 32'h20, "IRQ_STATUS after a switch request", 32'h3F);
    reg_write(IRQ_STATUS, 32'h3F);
    expect_irq(1'b0, "IRQ_STATUS cleared");
    reg_write(IRQ_ENABLE, 0);
    reg_expect(ID, {24'h494B52, 8'(NUM_CHAN)}, "ID at the end");
  endtask

  // Configuration apply against a packet's first cell

  // The staged share is two cells above the active one, so the pool shrinks by
  // 2 x NUM_CHAN cells, and both pools fund the reserve at a round trip of 48. The
  // packet carries 40 cells beyond the share and the pool, which covers the cells that
  // dequeue takes out while the port is stalled.
  localparam int APPLY_RACE_NEW_SHARE = (1024 - 64) / NUM_CHAN;
  localparam int APPLY_RACE_OLD_SHARE = APPLY_RACE_NEW_SHARE - 2;
  localparam int APPLY_RACE_CHAN = 2;
  localparam int APPLY_RACE_CELLS = APPLY_RACE_OLD_SHARE + 1024 - NUM_CHAN * APPLY_RACE_OLD_SHARE + 40;
  localparam int APPLY_RACE_LEAD = 6;
  localparam int APPLY_RACE_FIRST = 38;
  localparam int APPLY_RACE_OFFSETS = 24;

  // Start one channel's packet offset core cycles after an APB edge and write
  // CONFIG_APPLY a fixed number of APB cycles after that edge. Whatever the verdict,
  // the packet must take exactly the active pool, and every other channel must then
  // store one cell less than its share with no drop.
  task automatic apply_meets_packet(int offset, ref int accepted, ref int refused);
    logic [31:0] value;
    logic [31:0] dropped;
    tx_packet packet;
    int ids[$];
    int share;
    int pool;
    string verdict;

    apply_config(APPLY_RACE_OLD_SHARE, 2047, 48, 48);
    reg_write(CHAN_SHARE, APPLY_RACE_NEW_SHARE);
    ready_percent = 0;
    send_enable = 1'b1;
    packet = make_packet(APPLY_RACE_CHAN, 32 * APPLY_RACE_CELLS, 256);

    fork
      begin
        repeat (APPLY_RACE_LEAD) @(posedge apb_clk);
        reg_write(CONFIG_APPLY, 32'h1);
      end
      begin
        #(real'(offset) * core_period);
        channel_packets[APPLY_RACE_CHAN].push_back(packet);
      end
    join

    // Take the verdict into the model before the pool can run out
    reg_read(STATUS, value);
    if (value[4]) begin
      verdict = "refused";
      refused++;
      reg_write(IRQ_STATUS, 32'h1);
    end else begin
      verdict = "accepted";
      accepted++;
      model.chan_share = APPLY_RACE_NEW_SHARE;
    end
    share = model.chan_share;
    pool = model.pool_size();

    // Fill the pool from the one channel
    wait_all_sent();
    wait_core(100);
    reg_range(POOL_USED, pool, pool, $sformatf("offset %0d, apply %s: POOL_USED against a pool of %0d", offset,
                                               verdict, pool));
    model.set_count(APPLY_RACE_CHAN, share + pool);

    // Fill every other channel to one cell under its share
    reg_read(CELLS_DROPPED, dropped);
    for (int c = 0; c < NUM_CHAN; c++)
      if (c != APPLY_RACE_CHAN) begin
        tx_packet other;
        other = make_packet(c, 32 * (share - 1), 256);
        channel_packets[c].push_back(other);
        ids.push_back(other.id);
      end
    wait_all_sent();
    wait_core(100);
    reg_expect(CELLS_DROPPED, dropped, $sformatf("offset %0d: CELLS_DROPPED with every other channel under its share",
                                                 offset));

    // Drain the store and the port
    send_enable = 1'b0;
    ready_percent = 100;
    wait_store_empty();
    wait_port_quiet(20);
    expect_all_good(ids, $sformatf("offset %0d: packets under the share", offset));
  endtask

  // The sweep must see both verdicts, or it missed the first cell
  task automatic apply_meets_first_cell();
    int accepted;
    int refused;
    note($sformatf("admission: CONFIG_APPLY from share %0d to %0d swept over a packet's first cell",
                   APPLY_RACE_OLD_SHARE, APPLY_RACE_NEW_SHARE));
    accepted = 0;
    refused = 0;
    ready_percent = 100;
    wait_store_empty();
    for (int k = 0; k < APPLY_RACE_OFFSETS; k++)
      apply_meets_packet(APPLY_RACE_FIRST + k, accepted, refused);
    note($sformatf("apply sweep: %0d accepted, %0d refused", accepted, refused));
    if (accepted == 0 || refused == 0)
      fail("the apply sweep did not reach both verdicts, so it missed the packet's first cell");
    apply_config(DEFAULT_SHARE, 120, 64, 96);
    clear_rtt();
  endtask

  // Round robin

  // Cycles from a packet's end on the link until its last cell is surely stored,
  // with the elastic buffer full of beats that the parser takes one in four cycles
  localparam int STORE_MARGIN = 300;

  int passed_over[NUM_CHAN];
  int longest_wait;
  int longest_wait_chan;

  // Count, for every channel that holds a whole packet, the transfers of other
  // channels until it is served.
  always @(posedge core_clk) begin
    if (!core_rst_n || core_reset_cycles != 0) begin
      for (int c = 0; c < NUM_CHAN; c++)
        passed_over[c] = 0;
    end else if (checks_on && qm_valid && qm_ready) begin
      for (int c = 0; c < NUM_CHAN; c++) begin
        if (c == int'(qm_chan) || !model.holds_whole_packet(c, cycle, STORE_MARGIN)) begin
          passed_over[c] = 0;
          continue;
        end
        passed_over[c]++;
        if (passed_over[c] > longest_wait) begin
          longest_wait = passed_over[c];
          longest_wait_chan = c;
        end
        if (passed_over[c] == model.round_robin_wait() + 1)
          fail($sformatf("channel %0d holds a whole packet and waits more than %0d transfers of other channels",
                         c, model.round_robin_wait()));
      end
    end
  end

  // Packets of 1 to 2,048 bytes on every channel at the line rate, with the far
  // end on the calendar, and qm_ready low and then high, first always and then in bursts.
  task automatic round_robin_load();
    longint phase_end;
    string pattern;
    note("round robin: packets of 1 to 2048 bytes on every channel, qm_ready low and high in turn");
    far_end_obeys = 1'b1;
    far_loop = 24;
    longest_wait = 0;
    for (int i = 0; i < 40 * NUM_CHAN; i++)
      queue_packet(i % NUM_CHAN, random.range(1, 2048), 256);
    send_enable = 1'b1;
    for (int phase = 0; phase < 2; phase++) begin
      ready_percent = 0;
      wait_core(random.range(500, 3000));
      ready_percent = 100;
      phase_end = cycle + 2500;
      while (phase == 1 && cycle < phase_end) begin
        wait_core(random.range(16, 128));
        ready_percent = 0;
        wait_core(random.range(1, 16));
        ready_percent = 100;
      end
      wait_core(int'(phase_end > cycle ? phase_end - cycle : 0));
      pattern = phase == 0 ? "always" : "in bursts";
      note($sformatf("round robin: qm_ready high %s, %0d packets delivered, longest wait %0d transfers (channel %0d)",
                     pattern, model.delivered, longest_wait, longest_wait_chan));
    end
    if (packets_waiting() == 0)
      fail("round robin: the far end ran dry");
    halt_and_drain("round robin");
    far_end_obeys = 1'b0;
    note($sformatf("round robin: longest wait %0d transfers of other channels, at most %0d allowed", longest_wait,
                   model.round_robin_wait()));
  endtask

  // Full reset with rx_clk_b stopped

  // Stop rx_clk_b low in mode B, with source B still enabled, and reset all three
  // domains, as at a power-up whose interlock holds B. The block must come back on
  // rx_clk_a with rx_clk_b still stopped.
  task automatic full_reset_with_b_stopped();
    logic [31:0] value;
    bit slverr;
    int polls;
    longint delivered_before;

    halt_and_drain("before the full reset with rx_clk_b stopped");
    wait_store_empty();
    rx_on_b = 1'b0;
    rx_b_stopped = 1'b1;
    repeat (2) @(posedge rx_clk_a);
    note("full reset with rx_clk_b stopped low in mode B");

    // Reset all three domains between core edges
    @(negedge core_clk);
    model.reset_begin(cycle, 64);
    model.full_reset(cycle);
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #30;
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    model.reset_end(cycle, 0);
    model.last_core_reset_release = cycle;
    drop_open_assemblies();

    // Return the model to the reset configuration
    model.chan_share = DEFAULT_SHARE;
    model.borrow_max = 120;
    model.rtt_default = 64;
    model.rtt_window = 96;
    model.reset_rtt();

    // Poll until the core answers and shows source A with the rx side out of reset
    polls = 0;
    do begin
      apb_access(1'b0, STATUS, 32'h0, 4'h0, value, slverr);
      polls++;
    end while ((slverr || value[5] || value[3:0] !== 4'b0010) && polls < 100);
    if (slverr) begin
      fail($sformatf("full reset with rx_clk_b stopped: %0d STATUS reads all end with PSLVERR", polls));
      return;
    end
    if (value[5] || value[3:0] !== 4'b0010) begin
      fail($sformatf("full reset with rx_clk_b stopped: STATUS reads %08h after %0d polls", value, polls));
      return;
    end
    note($sformatf("full reset with rx_clk_b stopped: STATUS %08h after %0d polls", value, polls));
    reg_expect(RATE_SWITCH, 0, "RATE_SWITCH after the full reset");
    reg_expect(RX_DROPS, 0, "RX_DROPS after the full reset");

    // Beats must be taken on rx_clk_a
    delivered_before = model.delivered;
    send_idle();
    queue_mixed(30, 0, NUM_CHAN, 256);
    send_enable = 1'b1;
    wait_all_sent();
    halt_and_drain("after the full reset with rx_clk_b stopped");
    if (model.delivered - delivered_before < 30)
      fail($sformatf("full reset with rx_clk_b stopped: %0d of 30 packets delivered", model.delivered - delivered_before));
    reg_expect(RX_DROPS, 0, "RX_DROPS after traffic on rx_clk_a");
    reg_range(CRC_ERRORS, 1, 1, "CRC_ERRORS after the full reset");
  endtask

  // Configurations that must release every channel

  localparam int FREE_CYCLES = 100;
  localparam int FREE_SEND_CYCLES = 3000;

  // Once the store is empty, every channel must show XON within FREE_CYCLES, and a
  // far end that follows the calendar must get one packet through on every channel.
  task automatic expect_channels_free(string where);
    int held;
    int first_held;
    int waited;
    logic [31:0] reserve;
    logic [31:0] largest;
    int errors_before = errors;
    wait_store_empty();
    held = NUM_CHAN;
    first_held = -1;
    for (waited = 0; waited < FREE_CYCLES && held > 0; waited++) begin
      @(posedge core_clk);
      held = 0;
      first_held = -1;
      for (int c = 0; c < NUM_CHAN; c++)
        if (!cal_view[c]) begin
          held++;
          if (first_held < 0)
            first_held = c;
        end
    end
    if (held > 0) begin
      reg_read(RESERVE, reserve);
      reg_read(RTT_MAX, largest);
      fail($sformatf("%s: %0d channels (first %0d) still XOFF %0d cycles after the store emptied (RESERVE %0d, RTT_MAX %0d)",
                     where, held, first_held, FREE_CYCLES, reserve, largest));
    end

    // Send one packet a channel through a far end that obeys the calendar
    far_end_obeys = 1'b1;
    far_loop = 40;
    ready_percent = 100;
    queue_even(1, 0, NUM_CHAN, 256, 256);
    send_enable = 1'b1;
    for (waited = 0; waited < FREE_SEND_CYCLES && !sender_idle(); waited++)
      @(posedge core_clk);
    if (!sender_idle())
      fail($sformatf("%s: the far end still holds %0d packets after %0d cycles", where, packets_waiting(), waited));
    halt_and_drain(where);
    far_end_obeys = 1'b0;
    if (errors == errors_before)
      note($sformatf("%s: every channel free with the store empty", where));
  endtask

  // Each configuration below is refused. Were it accepted, it would hold every
  // channel XOFF with the store empty: a pool equal to the skid, a window of 0
  // that learns a round trip over 512, and two configurations set in mode B that
  // fail in mode A. The accepted configurations next to them must stay free.
  task automatic configurations_never_hold_xoff();
    int chan = 5;
    int watermark;
    int share = 960 / NUM_CHAN;

    note($sformatf("configuration check: share %0d, pool 64, skid 64 and 63", share));
    wait_store_empty();
    apply_config(share, 2047, 51, 51);
    expect_channels_free("pool equal to the skid");
    apply_config(share, 2047, 50, 50);
    expect_channels_free("pool one cell above the skid");

    // A cell 512 cycles after the crossing, as from a far end that sees XOFF late
    note("configuration check: RTT_WINDOW 0 and a late cell");
    apply_config(DEFAULT_SHARE, 120, 64, 96);
    apply_config(DEFAULT_SHARE, 120, 64, 0);
    clear_rtt();
    watermark = model.watermark(chan);
    ready_percent = 0;
    for (int p = 0; p < (watermark + COUNT_SLACK) / 8 + 2; p++)
      queue_packet(chan, 256, 256);
    send_enable = 1'b1;
    wait_channel_count(chan, watermark);
    wait_sender_idle();
    send_enable = 1'b0;
    wait_core(512);
    send_fresh(chan, 32);
    wait_sender_idle();
    wait_core(100);
    ready_percent = 100;
    expect_channels_free("RTT_WINDOW 0");

    // Rate switches, each configuration set in mode B
    note("configuration check: set in mode B, skid 510 and 513 in mode A");
    apply_config(DEFAULT_SHARE, 120, 64, 96);
    rate_switch(1'b1);
    apply_config(DEFAULT_SHARE, 500, 408, 408);
    apply_config(DEFAULT_SHARE, 238, 410, 410);
    expect_channels_free("mode B, pool 512");
    rate_switch(1'b0);
    expect_channels_free("mode A after a switch, pool 512");

    note("configuration check: set in mode B, limit 72 and skid 80 in mode A");
    apply_config(DEFAULT_SHARE, 120, 64, 96);
    rate_switch(1'b1);
    apply_config(DEFAULT_SHARE, 40, 64, 64);
    expect_channels_free("mode B, limit 72");
    rate_switch(1'b0);
    expect_channels_free("mode A after a switch, limit 72");
    apply_config(DEFAULT_SHARE, 120, 64, 96);
  endtask

  // Admission with the last free cells in a tail's bank

  localparam int POOL_CHAN = 12;
  localparam int SHORT_SETS = 2;
  localparam int SHORT_CHANS[SHORT_SETS][4] = '{'{1, 3, 6, 8}, '{0, 4, 7, 11}};
  localparam int SHORT_BY = 10;
  localparam int SOLE_CHANS[2] = '{0, 9};

  int tail_bank_ids[$];

  // Start from an empty store at share 32 with a borrow of the whole pool
  task automatic tail_bank_setup();
    wait_store_empty();
    for (int c = 0; c < NUM_CHAN; c++)
      model.set_count(c, 0);

    // Dequeue reads cells out of the stalled store, so the counts are upper bounds again
    // until one is read back
    model.count_known = 0;
    apply_config(32, 512, 64, 96);
    clear_rtt();
    tail_bank_ids.delete();
  endtask

  function automatic void queue_tracked(int chan, int length);
    tx_packet packet;
    packet = make_packet(chan, length, 256);
    channel_packets[chan].push_back(packet);
    tail_bank_ids.push_back(packet.id);
  endfunction

  // Channel 12 takes its share and the whole pool in 8-cell packets with the port
  // stalled. Dequeue reads four pairs out of the store, so 69 packets fill it.
  task automatic fill_pool_channel();
    ready_percent = 0;
    for (int p = 0; p < 69; p++)
      queue_tracked(POOL_CHAN, 256);
    send_enable = 1'b1;
    wait_all_sent();
    wait_core(300);
    reg_range(POOL_USED, 512, 512, $sformatf("POOL_USED with channel %0d holding the pool", POOL_CHAN));
    model.set_count(POOL_CHAN, 32 + 512);
  endtask

  // Fill every other channel with one-cell packets up to its share less short_by
  task automatic fill_shares(int short_chans[$], int short_by);
    for (int p = 0; p < 32; p++)
      for (int c = 0; c < NUM_CHAN; c++)
        if (c != POOL_CHAN && !(c inside {short_chans} && p >= 32 - short_by))
          queue_tracked(c, 32);
    wait_all_sent();
    wait_core(300);
    reg_range(POOL_USED, 512, 512, "POOL_USED with the shares filled");
  endtask

  // Send one packet to a channel under its share, which must be stored
  task automatic send_under_share(int chan, int length, int held);
    tx_packet packet;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    reg_read(CELLS_DROPPED, drops_before);
    packet = make_packet(chan, length, 256);
    tail_bank_ids.push_back(packet.id);
    while (!packet.done())
      directed.push_back(take_burst(packet));
    wait_link_still();
    wait_core(100);
    reg_read(CELLS_DROPPED, drops_after);
    if (drops_after != drops_before)
      fail($sformatf("channel %0d holds %0d cells, under its share of 32, and CELLS_DROPPED grows by %0d for its %0d-byte packet",
                     chan, held, drops_after - drops_before, length));
    else
      note($sformatf("channel %0d at %0d cells: %0d-byte packet stored", chan, held, length));
  endtask

  // Check that a case reached the corner it aims at, when the store probes are bound
  function automatic void expect_tail_bank(string what, bit second_slot, longint stores, longint waits,
                                           longint splits);
    if (!ilkrx_probe_pkg::tail_bank_bound) begin
      note($sformatf("%s: store probes not bound, tail-bank stores not counted", what));
      return;
    end
    note($sformatf("%s: %0d cells stored in their tail's bank, %0d of them after a wait in the second slot, %0d pairs read from one bank",
                   what, stores, waits, splits));
    if (stores == 0)
      fail($sformatf("%s: no cell met free cells in its tail's bank alone", what));
    if (second_slot && waits == 0)
      fail($sformatf("%s: no second cell met free cells in its predecessor's bank alone", what));
    if (second_slot && splits == 0)
      fail($sformatf("%s: no pair was read from one bank", what));
  endfunction

  task automatic admission_tail_bank();
    int shorts[$];
    longint stores;
    longint waits;
    longint splits;

    // The pool is used up, so the last free cells are the shares of the channels below
    // them, wherever those cells lie. The first set is the reported case. Where those
    // cells lie follows from the whole history of the store, and on this RTL neither set
    // leaves a short channel's last free cell in its tail's bank.
    stores = ilkrx_probe_pkg::tail_bank_stores;
    for (int set = 0; set < SHORT_SETS; set++) begin
      note($sformatf("admission: one-cell packets into the last four free cells, set %0d", set));
      tail_bank_setup();
      fill_pool_channel();
      shorts.delete();
      foreach (SHORT_CHANS[set][i])
        shorts.push_back(SHORT_CHANS[set][i]);
      fill_shares(shorts, 1);
      foreach (SHORT_CHANS[set][i])
        send_under_share(SHORT_CHANS[set][i], 32, 31);
      reg_range(POOL_USED, 512, 512, "POOL_USED with the store full");
      halt_and_drain("last four free cells");
      expect_all_good(tail_bank_ids, "packets into the last four free cells");
    end
    expect_tail_bank("last four free cells", 1'b0, ilkrx_probe_pkg::tail_bank_stores - stores, 0, 0);

    // Ten-cell packets come two cells a cycle, so a second cell may find free cells only
    // in the bank of the first
    note("admission: ten-cell packets into the last 150 free cells");
    tail_bank_setup();
    stores = ilkrx_probe_pkg::tail_bank_stores;
    waits = ilkrx_probe_pkg::tail_bank_after_wait;
    splits = ilkrx_probe_pkg::split_reads;
    fill_pool_channel();
    shorts.delete();
    for (int c = 0; c < NUM_CHAN; c++)
      if (c != POOL_CHAN)
        shorts.push_back(c);
    fill_shares(shorts, SHORT_BY);
    foreach (shorts[i])
      send_under_share(shorts[i], 32 * SHORT_BY, 32 - SHORT_BY);
    reg_range(POOL_USED, 512, 512, "POOL_USED with the store full");

    // Release the port: pairs whose cells share a bank leave whole and in order
    halt_and_drain("last 150 free cells");
    expect_all_good(tail_bank_ids, "packets into the last 150 free cells");
    expect_tail_bank("last 150 free cells", 1'b1, ilkrx_probe_pkg::tail_bank_stores - stores,
                     ilkrx_probe_pkg::tail_bank_after_wait - waits, ilkrx_probe_pkg::split_reads - splits);

    // One channel takes its whole share last, alone. Its cells keep out of its tail's bank
    // while another bank has a free cell, so the banks run dry unevenly, and once one bank
    // holds two or more of the last free cells a later cell meets its tail there.
    stores = ilkrx_probe_pkg::tail_bank_stores;
    foreach (SOLE_CHANS[set]) begin
      note($sformatf("admission: channel %0d fills its whole share last with one-cell packets", SOLE_CHANS[set]));
      tail_bank_setup();
      fill_pool_channel();
      shorts.delete();
      shorts.push_back(SOLE_CHANS[set]);
      fill_shares(shorts, 32);

      // Queue all but the last cell back to back
      for (int p = 0; p < 31; p++)
        queue_tracked(SOLE_CHANS[set], 32);
      wait_all_sent();
      wait_core(300);
      send_under_share(SOLE_CHANS[set], 32, 31);
      reg_range(POOL_USED, 512, 512, "POOL_USED with the store full");
      halt_and_drain("whole share last");
      expect_all_good(tail_bank_ids, "packets into a whole share filled last");
    end
    expect_tail_bank("whole share last", 1'b0, ilkrx_probe_pkg::tail_bank_stores - stores, 0, 0);
  endtask
