// Receive buffer reference model

`timescale 1ns/1ps

package ilkrx_ref_pkg;

  localparam int STORE_CELLS = 1024;
  localparam int CELL_BYTES = 32;
  localparam int MAX_CHAN = 256;
  localparam logic [23:0] CRC24_POLY = 24'h328B63;

  // Cells that dequeue may hold between the store and the port. Occupancy seen
  // at the ports is an upper bound on the design's own count, short by at most
  // this many cells while the port is stalled.
  localparam int COUNT_SLACK = 16;

  // Transfers that can be formed ahead of a channel's turn: three committed and
  // waiting for their bank reads, and four between the bank reads and the port
  localparam int FORMED_TRANSFERS = 7;

  // Pseudo-random numbers

  // The bench draws from its own generator, seeded from +seed, so that a run
  // repeats exactly in any simulator and from any start state.
  class rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // Link words

  function automatic logic [23:0] crc24_word(logic [23:0] crc, logic [63:0] word);
    logic feedback;
    for (int b = 63; b >= 0; b--) begin
      feedback = crc[23] ^ word[b];
      crc = {crc[22:0], 1'b0};
      if (feedback)
        crc = crc ^ CRC24_POLY;
    end
    return crc;
  endfunction

  function automatic logic [63:0] control_word(bit burst, bit sop, logic [3:0] eop_format, int chan);
    logic [63:0] word;
    word = '0;
    word[63] = 1'b1;
    word[62] = burst;
    word[61] = burst & sop;
    word[60:57] = eop_format;
    word[39:32] = 8'(chan);
    return word;
  endfunction

  // Tag every data word with its channel, packet and position, so that a word
  // that reaches the wrong packet never compares equal.
  function automatic logic [63:0] data_word(int chan, int id, int index);
    logic [15:0] check;
    check = 16'(id * 40503) ^ 16'(index * 31153) ^ 16'(chan * 23505) ^ 16'hC3A5;
    return {8'(chan), 24'(id), 16'(index), check};
  endfunction

  function automatic logic [3:0] eop_format_for(int last_word_bytes);
    return {1'b1, 3'(last_word_bytes % 8)};
  endfunction

  class link_word;
    logic [63:0] data;
    bit ctrl;
    bit err;
    longint cycle;
  endclass

  // Packets and bursts sent by the far end

  class tx_packet;
    int chan;
    int id;
    int length;
    int burst_bytes[$];
    int next_burst;
    int next_word;
    int gap_words;

    function new(int chan, int id, int length);
      this.chan = chan;
      this.id = id;
      this.length = length;
    endfunction

    function int words();
      return (length + 7) / 8;
    endfunction

    function logic [63:0] word(int index);
      return data_word(chan, id, index);
    endfunction

    // Cut into bursts of burst_max bytes; every burst but the last is a
    // multiple of 64 bytes.
    function void plan_bursts(int burst_max);
      int left;
      left = length;
      burst_bytes.delete();
      while (left > burst_max) begin
        burst_bytes.push_back(burst_max);
        left -= burst_max;
      end
      burst_bytes.push_back(left);
    endfunction

    function bit done();
      return next_burst >= burst_bytes.size();
    endfunction
  endclass

  class tx_burst;
    int chan;
    bit sop;
    bit eop;
    logic [3:0] eop_format;
    logic [63:0] words[$];
    bit word_err[$];
    bit bad_crc;
    bit ctrl_err;
    bit idle_before;
    bit idle_bad_crc;
    int stray_words;
    int gap_words;
    int corrupt_chan = -1;
    bit own_crc;
    bit hold_after;
    tx_packet packet;

    // Take the next planned burst of a packet.
    function new(tx_packet packet);
      int bytes;
      int count;
      this.packet = packet;
      if (packet == null)
        return;
      chan = packet.chan;
      sop = packet.next_burst == 0;
      if (sop)
        gap_words = packet.gap_words;
      bytes = packet.burst_bytes[packet.next_burst];
      count = (bytes + 7) / 8;
      for (int i = 0; i < count; i++) begin
        words.push_back(packet.word(packet.next_word + i));
        word_err.push_back(1'b0);
      end
      packet.next_word += count;
      packet.next_burst++;
      eop = packet.done();
      eop_format = eop ? eop_format_for(packet.length - 8 * (packet.words() - 1)) : 4'b0000;
    endfunction
  endclass

  // Packets as the design must deliver them

  class expected_packet;
    int chan;
    int id;
    byte unsigned bytes[$];
    bit closed;
    bit must_err;
    bit may_err;
    bit may_miss;
    bit must_miss;
    bit cut_by_core_reset;
    bit uncertain;
    int cells;
    int cells_stored;
    int pending_bytes;
    int drop_state;
    longint open_cycle;
    longint close_cycle;
  endclass

  // Parser, admission, thresholds and scoreboard

  class ilkrx_model;
    int num_chan;

    // Active configuration
    int chan_share = 8;
    int borrow_max = 120;
    int rtt_default = 64;
    int rtt_window = 96;
    bit mode_b;
    int rtt[MAX_CHAN];

    // Parser state
    logic [23:0] crc;
    bit burst_open;
    bit burst_discard;
    int burst_chan;
    int burst_words;
    expected_packet open_packet[MAX_CHAN];
    bit waits_for_sop[MAX_CHAN];
    bit uncertain;
    longint uncertain_until;
    bit after_drain;

    // Occupancy seen at the ports
    int count[MAX_CHAN];
    int sure[MAX_CHAN];
    longint admit_cycle[MAX_CHAN];
    longint last_dequeue = -1000;
    bit count_known;

    // Events, as the counters should show them
    longint crc_errors;
    longint proto_errors;
    longint pcs_errors;
    longint bursts_min;
    longint bursts_max;
    longint cells_offered;
    longint cells_in;
    longint cells_in_possible;
    longint drops_definite;
    longint drops_possible;
    bit counters_exact = 1;

    // Scoreboard
    expected_packet expected[MAX_CHAN][$];
    expected_packet recent[$];
    int outcome[int];
    longint delivered;
    longint delivered_err;
    longint missing;
    int errors;
    longint last_core_reset_release = -1;

    // SOP control words seen after a core reset in mid-traffic, in link order,
    // with the control words without SOP that came before each
    bit sop_trace_on;
    bit sop_trace_wants_id;
    int sop_trace_id[$];
    int sop_trace_chan[$];
    int sop_trace_plain[$];
    int plain_controls;

    function new(int num_chan);
      this.num_chan = num_chan;
      chan_share = 512 / num_chan;
      crc = 24'hFFFFFF;
      after_drain = 1;
      reset_rtt();
    endfunction

    function void fail(string message);
      errors++;
      $display("[%t] ERROR %s", $realtime, message);
    endfunction

    // Thresholds

    function int skid(int round_trip);
      return mode_b ? (round_trip * 5 + 7) / 8 : (round_trip * 5 + 3) / 4;
    endfunction

    function int largest_rtt();
      int largest;
      largest = 0;
      for (int c = 0; c < num_chan; c++)
        if (rtt[c] > largest)
          largest = rtt[c];
      return largest;
    endfunction

    function int reserve();
      return skid(largest_rtt());
    endfunction

    function int watermark(int chan);
      return chan_share + borrow_max - skid(rtt[chan]);
    endfunction

    function int pool_size();
      return STORE_CELLS - num_chan * chan_share;
    endfunction

    // Two bounds on each channel's count are kept: every cell that may have
    // been stored (count) and only the cells surely stored (sure). The design's
    // own count lies between sure less the slack and count.
    function int level_low(int chan, int slack);
      return sure[chan] > slack ? sure[chan] - slack : 0;
    endfunction

    function int pool_used_upper();
      int used;
      used = 0;
      for (int c = 0; c < num_chan; c++)
        if (count[c] > chan_share)
          used += count[c] - chan_share;
      return used;
    endfunction

    function int pool_used_lower(int slack);
      int used;
      used = 0;
      for (int c = 0; c < num_chan; c++)
        if (sure[c] > chan_share)
          used += sure[c] - chan_share;
      return used > slack ? used - slack : 0;
    endfunction

    function bit xoff_rule(int chan, int level, int pool_in_use);
      int floor;
      floor = chan_share - skid(rtt[chan]);
      if (floor < 0)
        floor = 0;
      if (level >= watermark(chan))
        return 1;
      return (pool_size() - pool_in_use <= reserve()) && level >= floor;
    endfunction

    function bit xoff_high(int chan);
      return xoff_rule(chan, count[chan], pool_used_upper());
    endfunction

    function bit xoff_low(int chan, int slack);
      return xoff_rule(chan, level_low(chan, slack), pool_used_lower(slack));
    endfunction

    function void reset_rtt();
      for (int c = 0; c < MAX_CHAN; c++)
        rtt[c] = rtt_default;
    endfunction

    // Configuration check of CONFIG_APPLY, with the store empty. A window of 0
    // lasts 1024 cycles, and the skid is the mode A one in either mode.
    function bit config_passes(int share, int borrow, int default_rtt, int window, bit store_empty);
      int longest;
      int longest_skid;
      longest = window == 0 ? 1023 : window > default_rtt ? window : default_rtt;
      longest_skid = (longest * 5 + 3) / 4;
      return store_empty && share >= 2 && num_chan * share <= STORE_CELLS
          && share + borrow - longest_skid >= 3
          && STORE_CELLS - num_chan * share > longest_skid;
    endfunction

    // Admission

    function bit refused_rule(int level, int pool_in_use);
      if (level < chan_share)
        return 0;
      if (level >= chan_share + borrow_max)
        return 1;
      return pool_size() - pool_in_use <= 0;
    endfunction

    // While the port moves, cells leave between a cell's arrival on the link
    // and its enqueue, so the count has no useful lower bound.
    function int slack(longint cycle);
      if (count_known)
        return 0;
      return cycle - last_dequeue > 64 ? COUNT_SLACK : 1 << 20;
    endfunction

    // Take a channel's count as read back from the design, while the port is
    // stalled and dequeue holds all it can.
    function void set_count(int chan, int value);
      count[chan] = value;
      sure[chan] = value;
      count_known = 1;
    endfunction

    // Decide one cell. The count here is an upper bound, so a cell is counted
    // as a certain drop only when it is refused even with the slack taken off.
    function void admit_cell(expected_packet packet, longint cycle);
      int chan;
      bit first;
      chan = packet.chan;
      first = packet.cells == 0;
      packet.cells++;
      cells_offered++;
      if (packet.drop_state == 2) begin
        drops_definite++;
        drops_possible++;
        return;
      end
      if (refused_rule(level_low(chan, slack(cycle)), pool_used_lower(slack(cycle)))) begin
        packet.drop_state = 2;
        drops_definite++;
        drops_possible++;
        if (first)
          packet.must_miss = 1;
        else
          packet.must_err = 1;
        return;
      end
      if (refused_rule(count[chan], pool_used_upper()) || packet.drop_state == 1) begin
        packet.drop_state = 1;
        drops_possible++;
        cells_in_possible++;
        packet.may_err = 1;
        if (first)
          packet.may_miss = 1;
        count[chan]++;
        admit_cycle[chan] = cycle;
        return;
      end
      count[chan]++;
      sure[chan]++;
      admit_cycle[chan] = cycle;
      packet.cells_stored++;
      cells_in++;
      cells_in_possible++;
    endfunction

    function void append_bytes(expected_packet packet, logic [63:0] word, longint cycle);
      for (int i = 0; i < 8; i++)
        packet.bytes.push_back(word[63 - 8 * i -: 8]);
      packet.pending_bytes += 8;
      if (packet.pending_bytes >= CELL_BYTES) begin
        packet.pending_bytes -= CELL_BYTES;
        admit_cell(packet, cycle);
      end
    endfunction

    // Packet life

    function expected_packet open_new(int chan, longint cycle);
      expected_packet packet;
      packet = new;
      packet.chan = chan;
      packet.id = -1;
      packet.open_cycle = cycle;
      packet.uncertain = uncertain;
      if (uncertain) begin
        packet.may_err = 1;
        packet.may_miss = 1;
      end
      expected[chan].push_back(packet);
      open_packet[chan] = packet;
      return packet;
    endfunction

    function void close(int chan, bit err, longint cycle);
      expected_packet packet;
      packet = open_packet[chan];
      if (packet == null)
        return;
      if (packet.pending_bytes > 0) begin
        packet.pending_bytes = 0;
        admit_cell(packet, cycle);
      end
      if (err)
        packet.must_err = 1;
      if (uncertain) begin
        packet.may_err = 1;
        packet.may_miss = 1;
      end
      if (packet.must_err && packet.cells_stored == 0 && packet.drop_state != 0)
        packet.must_miss = 1;
      if (packet.cells == 0)
        packet.must_miss = 1;
      packet.closed = 1;
      packet.close_cycle = cycle;
      open_packet[chan] = null;
      recent.push_back(packet);
      if (recent.size() > 512)
        void'(recent.pop_front());
    endfunction

    function void close_all(bit err, longint cycle);
      for (int c = 0; c < num_chan; c++)
        close(c, err, cycle);
    endfunction

    // Parser

    function void control(link_word word);
      logic [23:0] expect_crc;
      logic [3:0] eop_format;
      bit bad;
      int chan;

      // Check the CRC24 of the segment that this word closes
      expect_crc = crc24_word(crc, {word.data[63:24], 24'h000000}) ^ 24'hFFFFFF;
      crc = 24'hFFFFFF;
      bad = (expect_crc != word.data[23:0]) || word.err;

      // Fail the first control word after a reset or drain whatever its CRC24
      bad = bad || after_drain;
      after_drain = 0;
      if (bad)
        crc_errors++;
      eop_format = word.data[60:57];

      // Close the burst that ends here
      if (burst_open) begin
        bursts_max++;
        if (bad) begin
          ;
        end else if (!burst_discard && open_packet[burst_chan] != null) begin
          bursts_min++;
          if (burst_words == 0) begin
            proto_errors++;
            close(burst_chan, 1, word.cycle);
          end else if (eop_format == 4'b0000) begin
            if (burst_words % 8 != 0) begin
              proto_errors++;
              close(burst_chan, 1, word.cycle);
            end
          end else if (eop_format == 4'b0001) begin
            close(burst_chan, 1, word.cycle);
          end else if (eop_format[3]) begin
            trim_last_word(open_packet[burst_chan], eop_format[2:0]);
            close(burst_chan, 0, word.cycle);
          end else begin
            proto_errors++;
            close(burst_chan, 1, word.cycle);
          end
        end
      end
      burst_open = 0;

      // Error in the word itself
      if (bad) begin
        close_all(1, word.cycle);
        for (int c = 0; c < num_chan; c++)
          waits_for_sop[c] = 1;
        if (word.data[62]) begin
          burst_open = 1;
          burst_discard = 1;
          burst_words = 0;
        end
        return;
      end

      // Open the next burst
      if (!word.data[62])
        return;
      chan = int'(word.data[39:32]);
      burst_open = 1;
      burst_discard = 0;
      burst_words = 0;
      burst_chan = chan;
      if (chan >= num_chan) begin
        proto_errors++;
        burst_discard = 1;
        return;
      end
      if (word.data[61]) begin
        if (open_packet[chan] != null) begin
          proto_errors++;
          close(chan, 1, word.cycle);
        end
        void'(open_new(chan, word.cycle));
        waits_for_sop[chan] = 0;
      end else if (open_packet[chan] == null) begin
        if (!waits_for_sop[chan])
          proto_errors++;
        burst_discard = 1;
      end
    endfunction

    function void trim_last_word(expected_packet packet, logic [2:0] valid);
      int drop;
      drop = valid == 3'd0 ? 0 : 8 - int'(valid);
      for (int i = 0; i < drop; i++)
        void'(packet.bytes.pop_back());
    endfunction

    function void data(link_word word);
      expected_packet packet;
      crc = crc24_word(crc, word.data);
      if (!burst_open) begin
        proto_errors++;
        return;
      end
      burst_words++;
      if (burst_discard)
        return;
      packet = open_packet[burst_chan];
      if (packet == null)
        return;
      if (word.err) begin
        pcs_errors++;
        packet.must_err = 1;
      end
      if (packet.id < 0 && packet.bytes.size() == 0)
        packet.id = int'(word.data[55:32]);
      if (uncertain) begin
        packet.may_err = 1;
        packet.may_miss = 1;
      end
      append_bytes(packet, word.data, word.cycle);
    endfunction

    // Note each SOP word and the packet number of the data word after it.
    function void trace_word(link_word word);
      if (word.ctrl) begin
        sop_trace_wants_id = 0;
        if (word.data[62] && word.data[61]) begin
          sop_trace_id.push_back(-1);
          sop_trace_chan.push_back(int'(word.data[39:32]));
          sop_trace_plain.push_back(plain_controls);
          sop_trace_wants_id = 1;
        end else begin
          plain_controls++;
        end
      end else if (sop_trace_wants_id) begin
        sop_trace_id[$] = int'(word.data[55:32]);
        sop_trace_wants_id = 0;
      end
    endfunction

    function void start_sop_trace();
      sop_trace_id.delete();
      sop_trace_chan.delete();
      sop_trace_plain.delete();
      plain_controls = 0;
      sop_trace_wants_id = 0;
      sop_trace_on = 1;
    endfunction

    function void process(link_word word);
      if (uncertain && word.cycle > uncertain_until) begin
        uncertain = 0;
      end
      if (sop_trace_on)
        trace_word(word);
      if (word.ctrl)
        control(word);
      else
        data(word);
    endfunction

    // Resets

    // Mark every packet that was open, or closed shortly before, as one that
    // may end with err or be missing. The link itself stays whole, so the parse
    // goes on, and every packet begun before the window closes is uncertain too.
    function void reset_begin(longint cycle, int margin);
      counters_exact = 0;
      uncertain = 1;
      uncertain_until = 64'h7FFF_FFFF_FFFF_FFFF;
      for (int c = 0; c < num_chan; c++)
        if (open_packet[c] != null) begin
          open_packet[c].may_err = 1;
          open_packet[c].may_miss = 1;
        end
      foreach (recent[i])
        if (recent[i].close_cycle >= cycle - longint'(margin)) begin
          recent[i].may_err = 1;
          recent[i].may_miss = 1;
        end
    endfunction

    function void reset_end(longint cycle, int margin);
      uncertain_until = cycle + longint'(margin);
    endfunction

    // A core reset empties the store, so nothing that was sent before it may
    // be delivered after it. The parser starts over as at power-up, and its
    // event counters return to zero.
    function void core_reset(longint cycle);
      last_core_reset_release = -1;
      after_drain = 1;
      crc_errors = 0;
      proto_errors = 0;
      pcs_errors = 0;
      bursts_min = 0;
      bursts_max = 0;
      for (int c = 0; c < num_chan; c++) begin
        count[c] = 0;
        sure[c] = 0;
        for (int i = 0; i < expected[c].size(); i++) begin
          expected[c][i].cut_by_core_reset = 1;
          expected[c][i].may_miss = 1;
          expected[c][i].may_err = 1;
        end
      end
    endfunction

    // A reset of all three domains also returns the rate select to source A,
    // whatever state the rx clock mux was left in.
    function void full_reset(longint cycle);
      core_reset(cycle);
      mode_b = 0;
    endfunction

    // An rx reset with the link quiet around it, so that the parser is told
    // of it between known words (rules 3 and 4 of the parser).
    function void rx_reset_seen(longint cycle);
      if (burst_open && !burst_discard && open_packet[burst_chan] != null)
        open_packet[burst_chan].pending_bytes = 0;
      burst_open = 0;
      close_all(1, cycle);
      for (int c = 0; c < num_chan; c++)
        waits_for_sop[c] = 1;
      crc = 24'hFFFFFF;
      after_drain = 1;
    endfunction

    function void rate_switch();
      reset_rtt();
    endfunction

    // Scoreboard

    function void dequeue(int chan, int cells, longint cycle);
      last_dequeue = cycle;
      count_known = 0;
      count[chan] -= cells;
      if (count[chan] < 0)
        count[chan] = 0;
      sure[chan] -= cells;
      if (sure[chan] < 0)
        sure[chan] = 0;
    endfunction

    function void deliver(int chan, byte unsigned bytes[$], bit err, longint start_cycle, longint cycle);
      int id;
      int found;
      expected_packet packet;

      delivered++;
      if (err)
        delivered_err++;
      if (chan >= num_chan) begin
        fail($sformatf("packet delivered on channel %0d", chan));
        return;
      end

      // Find the packet by the tag of its first word
      found = -1;
      id = -1;
      if (bytes.size() >= 8) begin
        id = int'({bytes[1], bytes[2], bytes[3]});
        outcome[id] = err ? 2 : 1;
        if (bytes[0] != 8'(chan) || {bytes[4], bytes[5]} != 16'h0000) begin
          fail($sformatf("channel %0d: delivered packet does not start with the first word of a packet of this channel (tag %02x id %0d word %0d)",
                         chan, bytes[0], id, {bytes[4], bytes[5]}));
          return;
        end
        for (int i = 0; i < expected[chan].size(); i++)
          if (expected[chan][i].id == id) begin
            found = i;
            break;
          end
      end else if (expected[chan].size() > 0) begin
        found = 0;
      end
      if (found < 0) begin
        fail($sformatf("channel %0d: packet %0d delivered but not expected (duplicate, stale or foreign)", chan, id));
        return;
      end

      // Packets skipped over are lost
      for (int i = 0; i < found; i++) begin
        packet = expected[chan].pop_front();
        if (packet.may_miss || packet.must_miss)
          missing++;
        else
          fail($sformatf("channel %0d: packet %0d lost (%0d bytes)", chan, packet.id, packet.bytes.size()));
      end
      packet = expected[chan].pop_front();

      if (packet.must_miss)
        fail($sformatf("channel %0d: packet %0d delivered although its first cell was dropped", chan, id));
      if (packet.cut_by_core_reset && start_cycle > last_core_reset_release && last_core_reset_release >= 0)
        fail($sformatf("channel %0d: packet %0d from before the core reset delivered after it", chan, id));

      if (!err) begin
        if (packet.must_err)
          fail($sformatf("channel %0d: packet %0d must end with err but ends without", chan, id));
        if (bytes.size() != packet.bytes.size())
          fail($sformatf("channel %0d: packet %0d has %0d bytes, %0d sent", chan, id, bytes.size(), packet.bytes.size()));
        else
          compare(chan, id, bytes, packet);
      end else begin
        if (!packet.must_err && !packet.may_err)
          fail($sformatf("channel %0d: packet %0d ends with err, none expected", chan, id));
        if (bytes.size() > packet.bytes.size())
          fail($sformatf("channel %0d: packet %0d ends with err after %0d bytes, only %0d sent", chan, id, bytes.size(), packet.bytes.size()));
        else
          compare(chan, id, bytes, packet);
      end
    endfunction

    function void compare(int chan, int id, byte unsigned bytes[$], expected_packet packet);
      foreach (bytes[i])
        if (bytes[i] != packet.bytes[i]) begin
          fail($sformatf("channel %0d: packet %0d differs at byte %0d: %02x, %02x sent", chan, id, i, bytes[i], packet.bytes[i]));
          return;
        end
    endfunction

    // Round robin

    // A channel surely holds a whole packet once a packet of it that is sure to be
    // stored ended on the link margin cycles ago and has not been delivered.
    // Packets close in link order, so the first closed one decides.
    function bit holds_whole_packet(int chan, longint cycle, int margin);
      foreach (expected[chan][i]) begin
        if (!expected[chan][i].closed)
          return 0;
        if (expected[chan][i].may_miss || expected[chan][i].must_miss || expected[chan][i].uncertain)
          continue;
        return expected[chan][i].close_cycle + longint'(margin) <= cycle;
      end
      return 0;
    endfunction

    // Longest wait of such a channel, in transfers of other channels: those already
    // formed, the turn in which it is passed over while its previous transfer is
    // still being formed, and one more round
    function int round_robin_wait();
      return 2 * (num_chan - 1) + FORMED_TRANSFERS;
    endfunction

    // At the end every closed packet must have been delivered.
    function void final_check();
      for (int c = 0; c < num_chan; c++)
        while (expected[c].size() > 0) begin
          expected_packet packet;
          packet = expected[c].pop_front();
          if (packet.may_miss || packet.must_miss || !packet.closed)
            missing++;
          else
            fail($sformatf("channel %0d: packet %0d never delivered", c, packet.id));
        end
    endfunction
  endclass

endpackage
