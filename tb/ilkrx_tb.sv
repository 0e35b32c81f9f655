// Receive buffer testbench

`timescale 1ns/1ps

// Delays come from plusargs, and the drivers use nonblocking assignments from
// tasks so that the design samples them like registered outputs.
/* verilator lint_off ZERODLY */
/* verilator lint_off INITIALDLY */

// Counts of the store probes, which only the project's own runs bind
package ilkrx_probe_pkg;
  bit flow_bound;
  bit enqueue_bound;
  bit table_bound;
  longint errors;
  longint xoff_checked;
  longint xoff_unjudged;
  longint xoff_late;
  int xoff_worst;
  longint assertion_crossings;
  longint link_waits;
  longint table_meets;
  longint table_meets_emptied;
  bit tail_bank_bound;
  longint tail_bank_stores;
  longint tail_bank_after_wait;
  longint split_reads;
endpackage

module ilkrx_tb;
  import ilkrx_ref_pkg::*;

  // The design's own NUM_CHAN; the bench checks it against ID at the start.
  localparam int NUM_CHAN = 16;
  localparam int DEFAULT_SHARE = 512 / NUM_CHAN;
  localparam int CW = $clog2(NUM_CHAN);
  localparam int SW = (NUM_CHAN > 16) ? $clog2((NUM_CHAN + 15) / 16) : 1;
  localparam int SLOTS = (NUM_CHAN + 15) / 16;

  // Cycles allowed from a cell's last word on the link to its enqueue
  localparam int LINK_TO_ENQUEUE = 40;
  localparam int XOFF_LATENCY = 8;
  localparam longint XOFF_ALLOWANCE = 64'(LINK_TO_ENQUEUE) + 64'(XOFF_LATENCY) + 64'(SLOTS);

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] RATE_SWITCH = 12'h008;
  localparam logic [11:0] CHAN_SHARE = 12'h010;
  localparam logic [11:0] BORROW_MAX = 12'h014;
  localparam logic [11:0] RTT_DEFAULT = 12'h018;
  localparam logic [11:0] RTT_WINDOW = 12'h01C;
  localparam logic [11:0] CONFIG_APPLY = 12'h020;
  localparam logic [11:0] RTT_CTRL = 12'h024;
  localparam logic [11:0] RTT_SELECT = 12'h028;
  localparam logic [11:0] RTT_VALUE = 12'h02C;
  localparam logic [11:0] RTT_MAX = 12'h030;
  localparam logic [11:0] RESERVE = 12'h034;
  localparam logic [11:0] POOL_USED = 12'h038;
  localparam logic [11:0] CELLS_IN = 12'h040;
  localparam logic [11:0] CELLS_OUT = 12'h044;
  localparam logic [11:0] PACKETS_OUT = 12'h048;
  localparam logic [11:0] CELLS_DROPPED = 12'h04C;
  localparam logic [11:0] CRC_ERRORS = 12'h050;
  localparam logic [11:0] PROTO_ERRORS = 12'h054;
  localparam logic [11:0] PCS_ERRORS = 12'h058;
  localparam logic [11:0] RX_DROPS = 12'h05C;
  localparam logic [11:0] BURSTS = 12'h060;
  localparam logic [11:0] IRQ_STATUS = 12'h070;
  localparam logic [11:0] IRQ_ENABLE = 12'h074;

  // Ports

  logic rx_clk_a;
  logic rx_clk_b;
  logic rx_rst_n;
  logic rx_valid;
  logic [511:0] rx_data;
  logic [7:0] rx_ctrl;
  logic [7:0] rx_err;
  logic qm_valid;
  logic qm_ready;
  logic [511:0] qm_data;
  logic [CW-1:0] qm_chan;
  logic qm_sop;
  logic qm_eop;
  logic [5:0] qm_bytes;
  logic qm_err;
  logic [15:0] cal_xon;
  logic [SW-1:0] cal_slot;
  logic apb_clk;
  logic apb_rst_n;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic core_clk;
  logic core_rst_n;
  logic scan_clk;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  ilkrx dut (
    .rx_clk_a(rx_clk_a),
    .rx_clk_b(rx_clk_b),
    .rx_rst_n(rx_rst_n),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .rx_ctrl(rx_ctrl),
    .rx_err(rx_err),
    .qm_valid(qm_valid),
    .qm_ready(qm_ready),
    .qm_data(qm_data),
    .qm_chan(qm_chan),
    .qm_sop(qm_sop),
    .qm_eop(qm_eop),
    .qm_bytes(qm_bytes),
    .qm_err(qm_err),
    .cal_xon(cal_xon),
    .cal_slot(cal_slot),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings

  string test_name;
  int seed;
  real core_period;
  real rx_a_period;
  real rx_b_period;
  real apb_period;
  real scan_period;
  ilkrx_model model;
  rng random;
  int errors;
  bit checks_on;

  // Failures are printed and counted so that a run reports all it sees, up
  // to a limit that keeps a broken run short.
  function automatic void fail(string message);
    errors++;
    $display("[%t] ERROR %s", $realtime, message);
    stop_if_flooded();
  endfunction

  function automatic void stop_if_flooded();
    if (errors + model.errors + int'(ilkrx_probe_pkg::errors) >= 40) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%t] %s", $realtime, message);
  endfunction

  // Clocks

  initial begin
    core_clk = 1'b0;
    #0.211;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    rx_clk_a = 1'b0;
    #0.377;
    forever #(rx_a_period / 2.0) rx_clk_a = ~rx_clk_a;
  end

  // rx_clk_b stops low while rx_b_stopped is set and restarts on its own grid
  bit rx_b_stopped;
  initial begin
    rx_clk_b = 1'b0;
    #1.029;
    forever begin
      #(rx_b_period / 2.0);
      rx_clk_b = rx_b_stopped ? 1'b0 : ~rx_clk_b;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #1.6;
    forever #(apb_period / 2.0) apb_clk = ~apb_clk;
  end

  initial begin
    scan_clk = 1'b0;
    #0.9;
    forever #(scan_period / 2.0) scan_clk = ~scan_clk;
  end

  // Core cycle count
  longint cycle;
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (model != null && model.errors + ilkrx_probe_pkg::errors > 0)
      stop_if_flooded();
  end

  // Far end: calendar as it reaches the far end, loop cycles late

  int far_loop;
  bit far_xon[NUM_CHAN];
  logic [15:0] history_xon[1024];
  logic [SW-1:0] history_slot[1024];
  bit history_valid[1024];

  // Far end: link sender

  tx_packet channel_packets[NUM_CHAN][$];
  tx_burst directed[$];
  link_word link_queue[$];
  logic [23:0] tx_crc;
  bit tx_burst_open;
  logic [3:0] tx_eop_format;
  int round_robin;
  bit link_hold;
  bit link_lost;
  int lost_beats;
  bit send_enable;
  bit far_end_obeys;
  bit rx_on_b;
  bit rx_on_scan;
  int next_id;
  longint beats_sent;
  longint beats_in_rx_reset;

  function automatic void push_word(logic [63:0] data, bit ctrl, bit err);
    link_word word;
    word = new;
    word.data = data;
    word.ctrl = ctrl;
    word.err = err;
    link_queue.push_back(word);
  endfunction

  function automatic void push_control(bit burst, bit sop, int chan, bit bad_crc, bit err,
                                      int corrupt_chan = -1, bit own_crc = 1'b0);
    logic [63:0] word;
    logic [23:0] crc;
    word = control_word(burst, sop, tx_burst_open ? tx_eop_format : 4'b0000, chan);
    crc = crc24_word(tx_crc, word) ^ 24'hFFFFFF;
    if (bad_crc)
      crc = crc ^ 24'h000400;

    // A corrupted channel field normally leaves a bad CRC24. With own_crc the
    // field is recomputed over the corrupted word alone, which a receiver that
    // restarts its CRC24 after a drain would take as good.
    if (corrupt_chan >= 0) begin
      word[39:32] = 8'(corrupt_chan);
      if (own_crc)
        crc = crc24_word(24'hFFFFFF, word) ^ 24'hFFFFFF;
    end
    word[23:0] = crc;
    tx_crc = 24'hFFFFFF;
    tx_burst_open = burst;
    push_word(word, 1'b1, err);
  endfunction

  // Words that a burst puts on the link ahead of its data
  function automatic int burst_head_words(tx_burst burst);
    return burst.gap_words + ((burst.stray_words > 0 || burst.idle_before) ? 1 + burst.stray_words : 0) + 1;
  endfunction

  function automatic void push_data(logic [63:0] data, bit err);
    tx_crc = crc24_word(tx_crc, data);
    push_word(data, 1'b0, err);
  endfunction

  function automatic void push_burst(tx_burst burst);
    for (int i = 0; i < burst.gap_words; i++)
      push_control(1'b0, 1'b0, 0, 1'b0, 1'b0);
    if (burst.stray_words > 0 || burst.idle_before) begin
      push_control(1'b0, 1'b0, 0, burst.idle_bad_crc, 1'b0);
      for (int i = 0; i < burst.stray_words; i++)
        push_data(64'hDEAD_0000_0000_0000 | 64'(i), 1'b0);
    end
    push_control(1'b1, burst.sop, burst.chan, burst.bad_crc, burst.ctrl_err, burst.corrupt_chan, burst.own_crc);
    foreach (burst.words[i])
      push_data(burst.words[i], burst.word_err[i]);
    tx_eop_format = burst.eop_format;
  endfunction

  // Pick the next burst: directed bursts first, then round robin over the
  // channels. While sending is halted only packets already begun go on, so
  // that the link stops at packet boundaries.
  function automatic tx_burst next_burst();
    tx_burst burst;
    int chan;
    if (directed.size() > 0)
      return directed.pop_front();
    for (int i = 0; i < NUM_CHAN; i++) begin
      chan = (round_robin + i) % NUM_CHAN;
      if (channel_packets[chan].size() == 0)
        continue;
      if (!send_enable && channel_packets[chan][0].next_burst == 0)
        continue;
      if (far_end_obeys && !far_xon[chan])
        continue;
      burst = new(channel_packets[chan][0]);
      if (channel_packets[chan][0].done())
        void'(channel_packets[chan].pop_front());
      round_robin = chan + 1;
      return burst;
    end
    return null;
  endfunction

  task automatic send_beat();
    link_word word;
    logic [511:0] data;
    logic [7:0] ctrl;
    logic [7:0] err;
    tx_burst burst;
    int pad;

    // Fill at least one beat of words
    while (link_queue.size() < 8 && !link_hold) begin
      burst = next_burst();
      if (burst == null)
        break;

      // Pad with idle words so that a held burst ends on a beat boundary and
      // stays open until the test lets the link go on.
      if (burst.hold_after) begin
        pad = (8 - (link_queue.size() + burst_head_words(burst) + burst.words.size()) % 8) % 8;
        for (int i = 0; i < pad; i++)
          push_control(1'b0, 1'b0, 0, 1'b0, 1'b0);
        link_hold = 1'b1;
      end
      push_burst(burst);
    end
    if (link_queue.size() == 0 && tx_burst_open && !link_hold)
      push_control(1'b0, 1'b0, 0, 1'b0, 1'b0);
    if (link_queue.size() == 0) begin
      rx_valid <= 1'b0;
      return;
    end
    while (link_queue.size() < 8)
      push_control(1'b0, 1'b0, 0, 1'b0, 1'b0);

    // Drive the beat and show it to the model
    for (int i = 0; i < 8; i++) begin
      word = link_queue.pop_front();
      word.cycle = cycle;
      data[64 * i +: 64] = word.data;
      ctrl[i] = word.ctrl;
      err[i] = word.err;
      if (!link_lost)
        model.process(word);
    end
    if (link_lost)
      lost_beats++;
    rx_valid <= 1'b1;
    rx_data <= data;
    rx_ctrl <= ctrl;
    rx_err <= err;
    beats_sent++;
    if (!rx_rst_n)
      beats_in_rx_reset++;
    check_crossings();
  endtask

  always @(posedge rx_clk_a)
    if (checks_on && !rx_on_b && !rx_on_scan)
      send_beat();

  always @(posedge rx_clk_b)
    if (checks_on && rx_on_b && !rx_on_scan)
      send_beat();

  function automatic bit sender_idle();
    if (directed.size() > 0 || link_queue.size() > 0 || (tx_burst_open && !link_hold))
      return 0;
    for (int c = 0; c < NUM_CHAN; c++)
      if (channel_packets[c].size() > 0 && (send_enable || channel_packets[c][0].next_burst > 0))
        return 0;
    return 1;
  endfunction

  function automatic int packets_waiting();
    int total;
    total = 0;
    for (int c = 0; c < NUM_CHAN; c++)
      total += channel_packets[c].size();
    return total;
  endfunction

  // Forget packets that were queued but never begun.
  function automatic void discard_unsent();
    for (int c = 0; c < NUM_CHAN; c++)
      while (channel_packets[c].size() > 0 && channel_packets[c][$].next_burst == 0)
        void'(channel_packets[c].pop_back());
  endfunction

  function automatic tx_packet make_packet(int chan, int length, int burst_max);
    tx_packet packet;
    packet = new(chan, next_id, length);
    next_id++;
    packet.plan_bursts(burst_max);
    return packet;
  endfunction

  function automatic void queue_packet(int chan, int length, int burst_max);
    channel_packets[chan].push_back(make_packet(chan, length, burst_max));
  endfunction

  // Calendar monitor

  bit cal_view[NUM_CHAN];
  longint cal_seen[NUM_CHAN];
  longint xoff_due[NUM_CHAN];
  bit xoff_check;
  int last_slot;
  int core_reset_cycles;
  longint core_release_cycle;
  longint xoff_latency_max;
  longint crossing_cycle[NUM_CHAN];
  longint crossing_at[NUM_CHAN];

  always @(posedge core_clk) begin
    int entry;
    int chan;
    if (!core_rst_n)
      core_reset_cycles <= core_reset_cycles + 1;
    else
      core_reset_cycles <= 0;
    if (!core_rst_n)
      core_release_cycle <= cycle;

    if (checks_on && core_rst_n && core_reset_cycles == 0 && cycle - core_release_cycle < 200
        && cal_slot == '0 && cal_xon == 16'h0000) begin
      // The core may stay in reset for a while after the pin is released.
      last_slot <= -1;
    end else if (checks_on && core_rst_n && core_reset_cycles == 0) begin
      if (SLOTS > 1 && last_slot >= 0 && int'(cal_slot) != (last_slot + 1) % SLOTS)
        fail($sformatf("cal_slot steps from %0d to %0d", last_slot, cal_slot));
      if (int'(cal_slot) >= SLOTS)
        fail($sformatf("cal_slot %0d out of range", cal_slot));
      last_slot <= int'(cal_slot);
      for (int i = 0; i < 16; i++) begin
        chan = 16 * int'(cal_slot) + i;
        if (chan >= NUM_CHAN) begin
          if (cal_xon[i])
            fail($sformatf("cal_xon bit %0d set for channel %0d at or above NUM_CHAN", i, chan));
        end else begin
          cal_view[chan] = cal_xon[i];
          cal_seen[chan] = cycle;
          if (!cal_xon[i] && xoff_due[chan] != 0) begin
            if (cycle - crossing_cycle[chan] > xoff_latency_max)
              xoff_latency_max = cycle - crossing_cycle[chan];
            xoff_due[chan] = 0;
          end
          if (cal_xon[i] && xoff_due[chan] != 0 && cycle > xoff_due[chan]) begin
            fail($sformatf("channel %0d still XON %0d cycles after the link carried the cell that reached its watermark",
                           chan, cycle - crossing_cycle[chan]));
            xoff_due[chan] = 0;
          end
        end
      end
      entry = int'(cycle % 1024);
      history_xon[entry] = cal_xon;
      history_slot[entry] = cal_slot;
      history_valid[entry] = 1'b1;
    end else begin
      last_slot <= -1;
      history_valid[int'(cycle % 1024)] = 1'b0;
    end

    // Update the far end's view
    entry = int'((cycle - longint'(far_loop) + 1024) % 1024);
    if (history_valid[entry])
      for (int i = 0; i < 16; i++) begin
        chan = 16 * int'(history_slot[entry]) + i;
        if (chan < NUM_CHAN)
          far_xon[chan] = history_xon[entry][i];
      end

    // Drop crossings that the model no longer holds
    if (xoff_check)
      for (int c = 0; c < NUM_CHAN; c++)
        if (xoff_due[c] != 0 && model.level_low(c, model.slack(cycle)) < model.watermark(c))
          xoff_due[c] = 0;
  end

  // Note each cell that surely reaches its channel's watermark.
  function automatic void check_crossings();
    if (!xoff_check)
      return;
    for (int c = 0; c < NUM_CHAN; c++)
      if (crossing_at[c] < 0 && model.count[c] >= model.watermark(c))
        crossing_at[c] = cycle;
    for (int c = 0; c < NUM_CHAN; c++)
      if (xoff_due[c] == 0 && crossing_cycle[c] < 0 && model.level_low(c, model.slack(cycle)) >= model.watermark(c)) begin
        crossing_cycle[c] = cycle;
        xoff_due[c] = cycle + XOFF_ALLOWANCE;
      end
  endfunction

  function automatic void clear_crossings();
    for (int c = 0; c < NUM_CHAN; c++) begin
      xoff_due[c] = 0;
      crossing_cycle[c] = -1;
      crossing_at[c] = -1;
    end
  endfunction

  // Compare every channel's calendar bit with the model where the model's
  // count range lies clear of the thresholds.
  task automatic check_calendar(string where);
    int checked;
    int mismatches;
    bit high;
    bit low;
    checked = 0;
    mismatches = 0;
    repeat (2 * SLOTS + 2) @(posedge core_clk);
    for (int c = 0; c < NUM_CHAN; c++) begin
      high = model.xoff_high(c);
      low = model.xoff_low(c, model.slack(cycle));
      if (high != low)
        continue;
      checked++;
      if (cal_view[c] != !high) begin
        mismatches++;
        fail($sformatf("%s: channel %0d shows %s, model expects %s (count %0d, watermark %0d, pool free %0d, reserve %0d)",
                       where, c, cal_view[c] ? "XON" : "XOFF", high ? "XOFF" : "XON", model.count[c],
                       model.watermark(c), model.pool_size() - model.pool_used_upper(), model.reserve()));
      end
    end
    note($sformatf("%s: calendar matches the model on %0d of %0d channels", where, checked - mismatches, checked));
  endtask

  // Queue-manager sink

  int ready_percent;
  byte unsigned assembly[NUM_CHAN][$];
  bit assembly_open[NUM_CHAN];
  longint assembly_start[NUM_CHAN];
  longint cells_out;
  longint transfers_out;
  longint packets_out;
  longint packets_err;
  longint first_transfer_cycle;
  longint last_transfer_cycle;
  longint cells_out_at[256];
  longint cells_in_at[256];

  always @(posedge core_clk) begin
    cells_out_at[int'(cycle % 256)] = cells_out;
    cells_in_at[int'(cycle % 256)] = model.cells_in;
    if (checks_on && core_rst_n && core_reset_cycles == 0 && qm_valid && qm_ready)
      take_transfer();
    if (ready_percent >= 100)
      qm_ready <= 1'b1;
    else if (ready_percent <= 0)
      qm_ready <= 1'b0;
    else
      qm_ready <= random.chance(ready_percent);
  end

  task automatic take_transfer();
    int chan;
    int bytes;
    int cells;
    int bit_index;
    chan = int'(qm_chan);
    bytes = qm_bytes == 6'd0 ? 64 : int'(qm_bytes);
    cells = bytes > 32 ? 2 : 1;
    transfers_out++;
    if (first_transfer_cycle < 0)
      first_transfer_cycle = cycle;
    last_transfer_cycle = cycle;

    // Check the transfer's form
    if (chan >= NUM_CHAN) begin
      fail($sformatf("transfer on channel %0d", chan));
      return;
    end
    if (!qm_eop && bytes != 64)
      fail($sformatf("channel %0d: transfer without eop carries %0d bytes, not two whole cells", chan, bytes));
    if (qm_err && !qm_eop)
      fail($sformatf("channel %0d: qm_err without qm_eop", chan));
    if (qm_sop) begin
      if (assembly_open[chan])
        fail($sformatf("channel %0d: sop while a packet is still open at the port", chan));
      assembly[chan].delete();
      assembly_open[chan] = 1'b1;
      assembly_start[chan] = cycle;
    end else if (!assembly_open[chan]) begin
      fail($sformatf("channel %0d: transfer without sop and no packet open at the port", chan));
      return;
    end

    // Collect the bytes
    for (int b = 0; b < bytes; b++) begin
      bit_index = 256 * (b / 32) + 64 * ((b % 32) / 8) + 63 - 8 * (b % 8);
      assembly[chan].push_back(qm_data[bit_index -: 8]);
    end
    cells_out += longint'(cells);
    model.dequeue(chan, cells, cycle);

    if (qm_eop) begin
      packets_out++;
      if (qm_err)
        packets_err++;
      model.deliver(chan, assembly[chan], qm_err, assembly_start[chan], cycle);
      assembly_open[chan] = 1'b0;
    end
  endtask

  // A core reset cuts the packets open at the port.
  function automatic void drop_open_assemblies();
    for (int c = 0; c < NUM_CHAN; c++)
      assembly_open[c] = 1'b0;
  endfunction

  // Port assertions

  property transfer_held;
    @(posedge core_clk) disable iff (!core_rst_n || !checks_on)
      qm_valid && !qm_ready |=> qm_valid && $stable(qm_data) && $stable(qm_chan) && $stable(qm_sop)
                                 && $stable(qm_eop) && $stable(qm_bytes) && $stable(qm_err);
  endproperty

  assert property (transfer_held)
    else fail("transfer changed or withdrawn while qm_ready was low");

  // Three core edges into a reset the core must show nothing.
  always @(posedge core_clk)
    if (checks_on && core_reset_cycles >= 3 && !core_rst_n)
      if (qm_valid !== 1'b0 || cal_xon !== 16'h0000 || cal_slot !== '0)
        fail($sformatf("core in reset but qm_valid %b cal_xon %h cal_slot %0d", qm_valid, cal_xon, cal_slot));

  always @(posedge core_clk)
    if (checks_on && core_rst_n && core_reset_cycles == 0) begin
      if ($isunknown({qm_valid, cal_xon, cal_slot}))
        fail("unknown value on qm_valid or the calendar");
      if (qm_valid && $isunknown({qm_chan, qm_sop, qm_eop, qm_bytes, qm_err}))
        fail("unknown transfer field while qm_valid is high");
    end

  int apb_reset_cycles;
  always @(posedge apb_clk) begin
    if (!apb_rst_n)
      apb_reset_cycles <= apb_reset_cycles + 1;
    else
      apb_reset_cycles <= 0;
    if (checks_on && apb_reset_cycles >= 3 && !apb_rst_n && apb_irq !== 1'b0)
      fail("apb_irq high while the APB domain is in reset");
    if (checks_on && apb_rst_n && apb_reset_cycles == 0 && $isunknown({apb_pready, apb_irq}))
      fail("unknown value on apb_pready or apb_irq");
  end

  // APB requester

  bit apb_abandon;
  int apb_last_wait;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, output logic [31:0] rdata, output bit slverr);
    int waited;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? wdata : 32'h0;
    apb_pstrb <= write ? strobe : 4'h0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waited = 0;
    apb_last_wait = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_abandon) begin
        rdata = 32'h0;
        slverr = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        break;
      end
      apb_last_wait = waited + 1;
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB access to %03h never completed", address));
        rdata = 32'h0;
        slverr = 1'b1;
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit slverr;
    apb_access(1'b0, address, 32'h0, 4'h0, value, slverr);
    if (slverr)
      fail($sformatf("read of %03h ends with PSLVERR", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe = 4'hF);
    bit slverr;
    logic [31:0] unused;
    apb_access(1'b1, address, value, strobe, unused, slverr);
    if (slverr)
      fail($sformatf("write of %03h ends with PSLVERR", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, value, expected, mask));
  endtask

  task automatic reg_range(input logic [11:0] address, input longint low, input longint high, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("%s: register %03h reads %0d, expected %0d to %0d", what, address, value, low, high));
    else
      note($sformatf("%s: %0d (expected %0d to %0d)", what, value, low, high));
  endtask

  // Waits

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_sender_idle(int limit = 200000);
    int waited;
    waited = 0;
    while (!sender_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("sender never went idle");
        return;
      end
    end
    repeat (8) @(posedge core_clk);
  endtask

  // Wait until the port has been quiet for a while.
  task automatic wait_port_quiet(int quiet = 300, int limit = 200000);
    int still;
    int waited;
    still = 0;
    waited = 0;
    while (still < quiet) begin
      @(posedge core_clk);
      still = qm_valid ? 0 : still + 1;
      waited++;
      if (waited > limit) begin
        fail("the queue-manager port never went quiet");
        return;
      end
    end
  endtask

  task automatic wait_store_empty(int limit = 2000);
    logic [31:0] value;
    for (int i = 0; i < limit; i++) begin
      reg_read(STATUS, value);
      if (value[6])
        return;
    end
    fail("STATUS never shows the store empty");
  endtask

  // Stop sending at a packet boundary and let everything drain.
  task automatic halt_and_drain(string where);
    send_enable = 1'b0;
    wait_sender_idle();
    discard_unsent();
    ready_percent = 100;
    wait_port_quiet();
    note($sformatf("%s: link halted and port quiet, %0d packets delivered (%0d with err), %0d missing",
                   where, model.delivered, model.delivered_err, model.missing));
  endtask

  task automatic wait_channel_count(int chan, int level, int limit = 20000);
    for (int i = 0; i < limit; i++) begin
      @(posedge core_clk);
      if (model.count[chan] >= level)
        return;
    end
    fail($sformatf("channel %0d never reached %0d cells", chan, level));
  endtask

  // Procedures

  function automatic logic [31:0] status_for(bit source_b, bit store_empty);
    logic [31:0] value;
    value = 32'h0;
    value[0] = source_b;
    value[2:1] = source_b ? 2'b10 : 2'b01;
    value[6] = store_empty;
    return value;
  endfunction

  // Rate switch as the specification gives it
  task automatic rate_switch(bit source_b);
    logic [31:0] value;
    int polls;
    halt_and_drain(source_b ? "switch to B" : "switch to A");
    wait_store_empty();
    rx_valid <= 1'b0;
    rx_b_stopped = 1'b0;
    reg_write(RATE_SWITCH, {31'h0, source_b});
    model.rate_switch();
    polls = 0;
    forever begin
      reg_read(STATUS, value);
      if (value[2:1] == (source_b ? 2'b10 : 2'b01) && !value[3])
        break;
      polls++;
      if (polls > 500) begin
        fail($sformatf("STATUS %08h never shows the new source", value));
        break;
      end
    end
    if (value[0] !== source_b)
      fail($sformatf("STATUS[0] reads %b after a switch to %s", value[0], source_b ? "B" : "A"));
    reg_expect(IRQ_STATUS, 32'h20, "IRQ_STATUS[5] after the switch", 32'h20);
    reg_write(IRQ_STATUS, 32'h20);
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS[5] cleared", 32'h20);
    reg_expect(RATE_SWITCH, {31'h0, source_b}, "RATE_SWITCH after the switch");
    rx_on_b = source_b;
    model.mode_b = source_b;
    note($sformatf("rate switched to source %s after %0d polls", source_b ? "B" : "A", polls));
  endtask

  // Write and apply a configuration, and check the verdict against the model.
  task automatic apply_config(int share, int borrow, int default_rtt, int window);
    logic [31:0] value;
    bit empty;
    bit passes;
    reg_write(CHAN_SHARE, share);
    reg_write(BORROW_MAX, borrow);
    reg_write(RTT_DEFAULT, default_rtt);
    reg_write(RTT_WINDOW, window);
    reg_read(STATUS, value);
    empty = value[6];
    passes = model.config_passes(share, borrow, default_rtt, window, empty);
    reg_write(CONFIG_APPLY, 32'h1);
    reg_read(STATUS, value);
    if (value[4] !== !passes)
      fail($sformatf("configuration share %0d borrow %0d default %0d window %0d: STATUS[4] reads %b, expected %b",
                     share, borrow, default_rtt, window, value[4], !passes));
    if (passes) begin
      model.chan_share = share;
      model.borrow_max = borrow;
      model.rtt_default = default_rtt;
      model.rtt_window = window;
    end
    note($sformatf("configuration share %0d borrow %0d default %0d window %0d %s", share, borrow, default_rtt,
                   window, passes ? "applied" : "refused"));
  endtask

  task automatic clear_rtt();
    reg_write(RTT_CTRL, 32'h1);
    model.reset_rtt();
  endtask

  // Compare every counter with the model and the sink.
  task automatic check_counters(string where);
    note($sformatf("%s: checking counters", where));
    reg_range(CELLS_IN, model.cells_in, model.cells_in_possible, "CELLS_IN");
    reg_range(CELLS_OUT, cells_out, cells_out, "CELLS_OUT");
    reg_range(PACKETS_OUT, packets_out, packets_out, "PACKETS_OUT");
    reg_range(CELLS_DROPPED, model.drops_definite, model.drops_possible, "CELLS_DROPPED");
    reg_range(CRC_ERRORS, model.crc_errors, model.crc_errors, "CRC_ERRORS");
    reg_range(PROTO_ERRORS, model.proto_errors, model.proto_errors, "PROTO_ERRORS");
    reg_range(PCS_ERRORS, model.pcs_errors, model.pcs_errors, "PCS_ERRORS");
    reg_range(BURSTS, model.bursts_min, model.bursts_max, "BURSTS");
    reg_range(RX_DROPS, 0, 0, "RX_DROPS");
  endtask

  // Resets in mid-traffic

  task automatic pulse_rx_reset(real length_ns, bit read_status);
    logic [31:0] value;
    if (read_status)
      note("rx reset held through a STATUS read");
    else
      note($sformatf("rx reset for %.2f ns", length_ns));
    model.reset_begin(cycle, 64);
    rx_rst_n <= 1'b0;
    if (read_status) begin
      reg_read(STATUS, value);
      if (!value[5])
        fail($sformatf("STATUS %08h does not show the rx domain in reset", value));
    end else begin
      #(length_ns);
    end
    @(posedge (rx_on_b ? rx_clk_b : rx_clk_a));
    rx_rst_n <= 1'b1;
    model.reset_end(cycle, 200);
  endtask

  // Store probes

  // Runs whose stimulus must reach each probed case
  function automatic bit expects(string what);
    case (what)
      "crossings": return test_name inside {"flow_control", "admission", "backpressure"};
      "link_waits": return test_name inside {"workload", "backpressure"};
      "table_meets": return test_name inside {"workload", "backpressure"};
      "emptied": return test_name inside {"backpressure"};
      default: return 1'b0;
    endcase
  endfunction

  function automatic void expect_reached(longint hits, string what, string case_name);
    if (hits == 0 && expects(what))
      fail($sformatf("%s never reached in run %s", case_name, test_name));
  endfunction

  // Print the probe counts and fail a run that misses a case it is meant to reach.
  // With +probes the probes must be bound, so that a build without them fails.
  function automatic void report_probes();
    bit bound;
    bound = ilkrx_probe_pkg::flow_bound && ilkrx_probe_pkg::enqueue_bound && ilkrx_probe_pkg::table_bound;
    if (!bound) begin
      if ($test$plusargs("probes"))
        fail("+probes given, but the store probes are not bound");
      else
        note("store probes not bound: XOFF latency from the enqueue and hazards R3 and R4 not checked");
      return;
    end
    $display("xoff latency: %0d crossings checked, worst %s, %0d over 8, %0d not judged",
             ilkrx_probe_pkg::xoff_checked,
             ilkrx_probe_pkg::xoff_late > 0 ? "over 8 cycles"
             : ilkrx_probe_pkg::xoff_checked == 0 ? "none" : $sformatf("%0d cycles", ilkrx_probe_pkg::xoff_worst),
             ilkrx_probe_pkg::xoff_late, ilkrx_probe_pkg::xoff_unjudged);
    $display("xoff latency: flow control detected %0d crossings for its own assertion",
             ilkrx_probe_pkg::assertion_crossings);
    $display("cover R3: %0d second cells waited for a link memory that the first cell's tail shares",
             ilkrx_probe_pkg::link_waits);
    $display("cover R4: %0d cycles with enqueue and dequeue on one channel, %0d of them emptying it",
             ilkrx_probe_pkg::table_meets, ilkrx_probe_pkg::table_meets_emptied);
    expect_reached(ilkrx_probe_pkg::xoff_checked, "crossings", "a watermark crossing");
    expect_reached(ilkrx_probe_pkg::link_waits, "link_waits", "hazard R3 (second cell waiting for a link memory)");
    expect_reached(ilkrx_probe_pkg::table_meets, "table_meets", "hazard R4 (enqueue and dequeue on one channel)");
    expect_reached(ilkrx_probe_pkg::table_meets_emptied, "emptied",
                   "hazard R4 with dequeue emptying the channel");
    errors += int'(ilkrx_probe_pkg::errors);
  endfunction

  // Watchdog

  initial begin
    #400us;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  `include "ilkrx_tests.svh"

  // Run

  initial begin
    $timeformat(-9, 3, " ns", 0);
    seed = 1;
    test_name = "workload";
    core_period = 0.67796;
    rx_a_period = 1.29937;
    rx_b_period = 2.68024;
    apb_period = 5.0;
    scan_period = 5.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));

    random = new(longint'(seed));

    // Power up with rx_clk_b stopped in one run, so that the rx mux interlock starts
    // from whatever state the simulator gives it
    rx_b_stopped = test_name == "core_reset";
    model = new(NUM_CHAN);
    errors = 0;
    checks_on = 1'b0;
    cycle = 0;
    next_id = 1;
    round_robin = 0;
    send_enable = 1'b0;
    link_hold = 1'b0;
    link_lost = 1'b0;
    lost_beats = 0;
    far_end_obeys = 1'b0;
    far_loop = 32;
    rx_on_b = 1'b0;
    rx_on_scan = 1'b0;
    tx_crc = 24'hFFFFFF;
    tx_burst_open = 1'b0;
    tx_eop_format = 4'b0000;
    ready_percent = 100;
    cells_out = 0;
    transfers_out = 0;
    packets_out = 0;
    packets_err = 0;
    first_transfer_cycle = -1;
    xoff_check = 1'b0;
    xoff_latency_max = 0;
    apb_abandon = 1'b0;
    last_slot = -1;
    core_reset_cycles = 0;
    core_release_cycle = 0;
    apb_reset_cycles = 0;
    beats_sent = 0;
    beats_in_rx_reset = 0;
    clear_crossings();
    for (int c = 0; c < NUM_CHAN; c++) begin
      far_xon[c] = 1'b1;
      cal_view[c] = 1'b1;
      assembly_open[c] = 1'b0;
    end
    for (int i = 0; i < 1024; i++)
      history_valid[i] = 1'b0;

    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    rx_valid = 1'b0;
    rx_data = '0;
    rx_ctrl = '0;
    rx_err = '0;
    qm_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    note($sformatf("test %s, seed %0d, core period %.5f ns", test_name, seed, core_period));

    // Reset all three domains together
    #30;
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #20;
    checks_on = 1'b1;
    wait_core(100);
    note("reset done");
    reg_expect(ID, {24'h494B52, 8'(NUM_CHAN)}, "ID names the bench's channel count");

    case (test_name)
      "workload": test_workload();
      "mode_b": test_mode_b();
      "rate_switch": test_rate_switch();
      "rx_reset": test_rx_reset();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "errors": test_errors();
      "admission": test_admission();
      "flow_control": test_flow_control();
      "backpressure": test_backpressure();
      "registers": test_registers();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    // Check that nothing is left behind
    halt_and_drain("end");
    model.final_check();
    for (int c = 0; c < NUM_CHAN; c++)
      if (assembly_open[c])
        fail($sformatf("channel %0d: packet left open at the port", c));
    note($sformatf("sent %0d beats; delivered %0d packets (%0d with err), %0d cells, %0d missing as allowed",
                   beats_sent, model.delivered, model.delivered_err, cells_out, model.missing));
    report_probes();
    errors += model.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
