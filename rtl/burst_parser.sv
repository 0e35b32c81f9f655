// Burst parser

module burst_parser #(
  parameter int NUM_CHAN = 64
) (
  input  logic                       clk,
  input  logic                       reset,

  input  logic                       eb_valid,
  output logic                       eb_ready,
  input  logic [511:0]               eb_data,
  input  logic [7:0]                 eb_ctrl,
  input  logic [7:0]                 eb_err,
  input  logic                       rx_reset_seen,

  output logic                       seg_valid,
  input  logic                       seg_ready,
  output logic [511:0]               seg_data,
  output logic [2:0]                 seg_run0_first,
  output logic [3:0]                 seg_run0_words,
  output logic [2:0]                 seg_run1_first,
  output logic [3:0]                 seg_run1_words,
  output logic                       seg_close0,
  output logic                       seg_close0_eop,
  output logic                       seg_close0_err,
  output logic [3:0]                 seg_close0_last,
  output logic [1:0]                 seg_mark,
  output logic [1:0][$clog2(NUM_CHAN)-1:0] seg_mark_chan,
  output logic                       seg_open,
  output logic                       seg_open_sop,
  output logic [$clog2(NUM_CHAN)-1:0] seg_open_chan,
  output logic                       seg_close1,
  output logic                       seg_close1_eop,
  output logic                       seg_close1_err,
  output logic [3:0]                 seg_close1_last,

  output logic [3:0]                 evt_crc_err,
  output logic [3:0]                 evt_proto_err,
  output logic [3:0]                 evt_pcs_err,
  output logic [3:0]                 evt_bursts
);

  localparam int CW = $clog2(NUM_CHAN);

  localparam logic [23:0] CRC_POLY = 24'h328B63;
  localparam logic [23:0] CRC_INIT = 24'hFFFFFF;

  localparam logic [1:0] BURST_NONE    = 2'd0;
  localparam logic [1:0] BURST_DISCARD = 2'd1;
  localparam logic [1:0] BURST_ACTIVE  = 2'd2;

  // CRC24 helpers
  function automatic logic [23:0] crc_word(input logic [23:0] state, input logic [63:0] word);
    logic [23:0] crc;
    logic        feedback;
    crc = state;
    for (int b = 63; b >= 0; b--) begin
      feedback = crc[23] ^ word[b];
      crc = {crc[22:0], 1'b0};
      if (feedback) begin
        crc = crc ^ CRC_POLY;
      end
    end
    return crc;
  endfunction

  function automatic logic [8:0][23:0][23:0] advance_columns();
    logic [8:0][23:0][23:0] columns;
    for (int c = 0; c < 24; c++) begin
      columns[0][c] = 24'd1 << c;
      for (int d = 1; d <= 8; d++) begin
        columns[d][c] = crc_word(columns[d-1][c], 64'd0);
      end
    end
    return columns;
  endfunction

  function automatic logic [63:0][23:0] term_columns();
    logic [63:0][23:0] columns;
    for (int b = 0; b < 64; b++) begin
      columns[b] = crc_word(24'd0, 64'd1 << b);
    end
    return columns;
  endfunction

  localparam logic [8:0][23:0][23:0] ADVANCE = advance_columns();
  localparam logic [63:0][23:0]      TERM    = term_columns();

  // Advance a CRC state over a number of zero words
  function automatic logic [23:0] crc_advance(input logic [23:0] state, input int words);
    logic [23:0] result;
    result = 24'd0;
    for (int c = 0; c < 24; c++) begin
      if (state[c]) begin
        result = result ^ ADVANCE[words][c];
      end
    end
    return result;
  endfunction

  // Contribution of one word to a CRC state that starts at zero
  function automatic logic [23:0] crc_term(input logic [63:0] word);
    logic [23:0] result;
    result = 24'd0;
    for (int b = 0; b < 64; b++) begin
      if (word[b]) begin
        result = result ^ TERM[b];
      end
    end
    return result;
  endfunction

  // Position helpers
  function automatic logic [3:0] first_set(input logic [7:0] mask);
    logic [3:0] position;
    position = 4'd8;
    for (int i = 7; i >= 0; i--) begin
      if (mask[i]) begin
        position = 4'(i);
      end
    end
    return position;
  endfunction

  function automatic logic [7:0] span(input logic [3:0] low, input logic [3:0] high);
    logic [8:0] upper;
    logic [8:0] lower;
    upper = (9'd1 << high) - 9'd1;
    lower = (9'd1 << low) - 9'd1;
    return 8'(upper & ~lower);
  endfunction

  // Input register

  logic         in_valid;
  logic         in_token;
  logic [511:0] in_data;
  logic [7:0]   in_ctrl;
  logic [7:0]   in_err;
  logic         in_take;
  logic         flush_pending;

  logic         word_valid;
  logic         word_token;
  logic [511:0] word_data;
  logic [7:0]   word_ctrl;
  logic [7:0]   word_err;
  logic [7:0][23:0] word_term;
  logic         word_take;

  logic         local_valid;
  logic         local_token;
  logic [511:0] local_data;
  logic [7:0]   local_ctrl;
  logic [7:0]   local_err;
  logic [7:0][23:0] local_check;
  logic [23:0]      local_lower;
  logic [23:0]      local_end;
  logic         local_take;

  logic         check_fire;
  logic         chk_take;
  logic         store_full;

  // The reset marker enters the pipeline as an entry of its own, so it stays
  // ordered behind every beat taken up to the cycle of the pulse.
  assign eb_ready = in_take && !flush_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_pending <= 1'b0;
    end else if (rx_reset_seen) begin
      flush_pending <= 1'b1;
    end else if (in_take) begin
      flush_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_token <= 1'b0;
    end else if (in_take) begin
      in_valid <= flush_pending || eb_valid;
      in_token <= flush_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (in_take) begin
      in_data <= eb_data;
      in_ctrl <= flush_pending ? 8'd0 : eb_ctrl;
      in_err  <= eb_err;
    end
  end

  // Stage 1: CRC term of each word

  assign in_take = !in_valid || word_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word_token <= 1'b0;
    end else if (word_take) begin
      word_valid <= in_valid;
      word_token <= in_token;
    end
  end

  always_ff @(posedge clk) begin
    if (word_take) begin
      word_data <= in_data;
      word_ctrl <= in_ctrl;
      word_err  <= in_err;
      for (int i = 0; i < 8; i++) begin
        // Take the CRC24 field of a control word as zero
        word_term[i] <= crc_term(in_ctrl[i] ? {in_data[64*i+24 +: 40], 24'd0} : in_data[64*i +: 64]);
      end
    end
  end

  // Stage 2: beat-local CRC state after each word

  // Each half of the beat is summed in parallel. The lower half's end state
  // is added to the upper half only in the check stage, beside the carried
  // state, to keep two matrix products out of one cycle.
  logic [7:0][23:0] half_state;
  logic [7:0][23:0] half_check;
  logic [23:0]      lower_end;

  always_comb begin
    for (int pos = 0; pos < 8; pos++) begin
      int   first;
      logic found;
      first = (pos / 4) * 4;
      found = 1'b0;
      half_state[pos] = 24'd0;
      for (int k = pos; k >= first; k--) begin
        if (!found) begin
          half_state[pos] = half_state[pos] ^ crc_advance(word_term[k], pos - k);
        end
        if (k > first && word_ctrl[k-1] && !found) begin
          found = 1'b1;
          half_state[pos] = half_state[pos] ^ crc_advance(CRC_INIT, pos - k + 1);
        end
      end
      // Fold in the CRC24 field and the expected residue
      half_check[pos] = half_state[pos] ^ word_data[64*pos +: 24] ^ CRC_INIT;
    end

    lower_end = word_ctrl[3] ? CRC_INIT : half_state[3];
  end

  assign word_take = !word_valid || local_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      local_valid <= 1'b0;
      local_token <= 1'b0;
    end else if (local_take) begin
      local_valid <= word_valid;
      local_token <= word_token;
    end
  end

  always_ff @(posedge clk) begin
    if (local_take) begin
      local_data  <= word_data;
      local_ctrl  <= word_ctrl;
      local_err   <= word_err;
      local_check <= half_check;
      local_lower <= lower_end;
      local_end   <= half_state[7];
    end
  end

  // Stage 3: add the carried state and check each control word

  logic [23:0] carry_state;
  logic        carry_unknown;
  logic        carry_untrusted;
  logic [7:0]  first_segment;
  logic [7:0]  upper_open;
  logic [7:0]  check_bad;
  logic [23:0] beat_end;
  logic [23:0] carry_next;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [23:0] residue;
      first_segment[i] = (i == 0) ? 1'b1 : !(|(local_ctrl & ((8'd1 << i) - 8'd1)));
      upper_open[i]    = (i < 4) ? 1'b0 : !(|(local_ctrl & ((8'd1 << i) - 8'd1) & 8'hF0));
      residue = local_check[i];
      if (upper_open[i]) begin
        residue = residue ^ crc_advance(local_lower, i - 3);
      end
      if (first_segment[i]) begin
        residue = residue ^ crc_advance(carry_state, i + 1);
      end
      // Skip the check of the first control word after a resynchronization
      // because its CRC24 covers words that were never received. After a core
      // or rx reset that word is failed outright, since a corrupted channel
      // field could otherwise open a burst on the wrong channel.
      check_bad[i] = local_ctrl[i] && (local_err[i] || (first_segment[i] && carry_untrusted) || (!(first_segment[i] && carry_unknown) && residue != 24'd0));
    end

    beat_end = upper_open[7] ? local_end ^ crc_advance(local_lower, 4) : local_end;
    if (local_ctrl[7]) begin
      carry_next = CRC_INIT;
    end else if (|local_ctrl) begin
      carry_next = beat_end;
    end else begin
      carry_next = crc_advance(carry_state, 8) ^ beat_end;
    end
  end

  assign check_fire = local_valid && chk_take;
  assign local_take = !local_valid || check_fire;

  always_ff @(posedge clk) begin
    if (reset) begin
      carry_state     <= CRC_INIT;
      carry_unknown   <= 1'b1;
      carry_untrusted <= 1'b1;
    end else if (check_fire) begin
      if (local_token) begin
        carry_unknown   <= 1'b1;
        carry_untrusted <= 1'b1;
      end else begin
        carry_state <= carry_next;
        if (|local_ctrl) begin
          carry_unknown   <= 1'b0;
          carry_untrusted <= 1'b0;
        end
      end
    end
  end

  // Stage 4: checked beat
  // The check result is registered here before the segment bounds take it,
  // so that the decision selects failed-word flags per start position
  // instead of searching the check result behind the entry select.
  logic         chk_valid;
  logic         chk_token;
  logic [511:0] chk_data;
  logic [7:0]   chk_ctrl;
  logic [7:0]   chk_err;
  logic [7:0]   chk_bad;
  logic         store_write;

  assign store_write = chk_valid && !store_full;
  assign chk_take    = !chk_valid || !store_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      chk_valid <= 1'b0;
      chk_token <= 1'b0;
    end else if (chk_take) begin
      chk_valid <= local_valid;
      chk_token <= local_token;
    end
  end

  always_ff @(posedge clk) begin
    if (chk_take) begin
      chk_data <= local_data;
      chk_ctrl <= local_ctrl;
      chk_err  <= local_err;
      chk_bad  <= check_bad;
    end
  end

  // Segment bounds of every start position

  // A segment holds at most one burst control word that is accepted and at
  // most two operations, and ends after a control word that fails its check.
  // Within those bounds its words fall into fixed regions: the continuing
  // burst up to the first control word, the new burst after the burst control
  // word, and idle fill after the next control word.
  // The bounds and the effect of failed control words on them are found here
  // for all eight start positions, so the decision only selects them.
  typedef struct packed {
    logic [3:0]    first;
    logic [3:0]    open;
    logic [3:0]    next;
    logic [3:0]    second;
    logic [3:0]    run0_words;
    logic [3:0]    run1_words;
    logic          run0_err;
    logic [3:0]    first_format;
    logic [3:0]    next_format;
    logic [CW-1:0] open_chan;
    logic          open_range;
    logic          open_sop;
    logic          open_is_first;
    logic          second_is_next;
    logic [3:0]    release_end;
    logic          next_in_release;
    logic          run1_long;
    logic          run1_err;
    logic          run1_err_release;
    logic          bad_found;
    logic [3:0]    scope_end;
    logic          open_found;
    logic          next_found;
    logic          second_found;
    logic          second_open_next;
    logic          bad_in_release;
    logic          close0_bad;
    logic          close1_bad;
  } bounds_t;

  bounds_t [7:0]      bound;
  bounds_t [1:0][7:0] entry_bound;

  always_comb begin
    logic [7:0] burst_word;
    for (int i = 0; i < 8; i++) begin
      burst_word[i] = chk_data[64*i+62];
    end

    for (int start = 0; start < 8; start++) begin
      logic [7:0] window;
      logic [7:0] after_open;
      logic [7:0] open_field;
      logic [3:0] bad_pos;
      window                    = 8'hFF << start;
      bound[start].first        = first_set(chk_ctrl & window);
      bound[start].open         = first_set(chk_ctrl & burst_word & window);
      after_open                = bound[start].open[3] ? 8'd0 : span(bound[start].open + 4'd1, 4'd8);
      bound[start].next         = first_set(chk_ctrl & after_open);
      bound[start].second       = first_set(chk_ctrl & burst_word & after_open);
      bound[start].run0_words   = bound[start].first - 4'(start);
      bound[start].run1_words   = bound[start].next - bound[start].open - 4'd1;
      bound[start].run0_err     = |(chk_err & span(4'(start), bound[start].first));
      bound[start].first_format = chk_data[64*bound[start].first[2:0]+57 +: 4];
      bound[start].next_format  = chk_data[64*bound[start].next[2:0]+57 +: 4];
      open_field                = chk_data[64*bound[start].open[2:0]+32 +: 8];
      bound[start].open_chan    = CW'(open_field);
      bound[start].open_range   = 32'(open_field) < NUM_CHAN;
      bound[start].open_sop     = chk_data[64*bound[start].open[2:0]+61];
      bound[start].open_is_first    = bound[start].open == bound[start].first;
      bound[start].second_is_next   = bound[start].second == bound[start].next;
      bound[start].release_end      = bound[start].open + 4'd5;
      bound[start].next_in_release  = bound[start].next < bound[start].release_end;
      bound[start].run1_long        = bound[start].run1_words > 4'd4;
      bound[start].run1_err         = |(chk_err & after_open & span(4'd0, bound[start].next));
      bound[start].run1_err_release = |(chk_err & after_open & span(4'd0, bound[start].release_end));

      // A failed word is always a control word, so it can only end the
      // search for a burst control word early. The first control word and
      // the one after the new burst's control word are never past it.
      bad_pos                       = first_set(chk_bad & window);
      bound[start].bad_found        = !bad_pos[3];
      bound[start].scope_end        = bad_pos[3] ? 4'd8 : bad_pos + 4'd1;
      bound[start].open_found       = !bound[start].open[3] && bad_pos > bound[start].open;
      bound[start].next_found       = bound[start].open_found && !bound[start].next[3];
      bound[start].second_found     = bound[start].open_found && !bound[start].second[3] && bad_pos > bound[start].second;
      bound[start].second_open_next = bound[start].next_found && bound[start].second_found && bound[start].second_is_next;
      bound[start].bad_in_release   = bad_pos < bound[start].release_end;
      bound[start].close0_bad       = !bound[start].first[3] && chk_bad[bound[start].first[2:0]];
      bound[start].close1_bad       = bound[start].next_found && chk_bad[bound[start].next[2:0]];
    end
  end

  // Decision input store
  // Checked beats go into two entries in turn, and the decision reads the
  // entry that read_entry names. Only registered flags enable the entries,
  // so the end of a beat drives the read pointer and the start registers
  // alone, not the load enable of some thousand beat and bound bits.
  logic         beat_valid;
  logic         beat_token;
  logic [511:0] beat_data;
  logic [7:0]   beat_ctrl;
  logic [7:0]   beat_err;
  logic         beat_done;

  // read_entry and read_hot hold the same choice. The data select takes the
  // first and the decision inputs the second, to keep the 512-bit fan-out
  // off the decision.
  logic [1:0]        entry_token;
  logic [1:0][511:0] entry_data;
  logic [1:0][7:0]   entry_ctrl;
  logic [1:0][7:0]   entry_err;
  logic              write_entry;
  logic              read_entry;
  logic [1:0]        read_hot;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid  <= 1'b0;
      store_full  <= 1'b0;
      write_entry <= 1'b0;
      read_entry  <= 1'b0;
      read_hot    <= 2'b01;
    end else begin
      if (store_write) begin
        write_entry <= !write_entry;
      end
      if (beat_done) begin
        read_entry <= !read_entry;
        read_hot   <= {read_hot[0], read_hot[1]};
      end
      if (store_write && !beat_done) begin
        beat_valid <= 1'b1;
        store_full <= beat_valid;
      end else if (beat_done && !store_write) begin
        beat_valid <= store_full;
        store_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (store_write && write_entry == 1'(e)) begin
        entry_token[e] <= chk_token;
        entry_data[e]  <= chk_data;
        entry_ctrl[e]  <= chk_ctrl;
        entry_err[e]   <= chk_err;
        entry_bound[e] <= bound;
      end
    end
  end

  // Select the entry being read
  assign beat_token = |(entry_token & read_hot);
  assign beat_data  = read_entry ? entry_data[1] : entry_data[0];
  assign beat_ctrl  = (entry_ctrl[0] & {8{read_hot[0]}}) | (entry_ctrl[1] & {8{read_hot[1]}});
  assign beat_err   = (entry_err[0] & {8{read_hot[0]}}) | (entry_err[1] & {8{read_hot[1]}});

  // Decision stage: burst and channel state

  logic [1:0]          burst_state;
  logic [CW-1:0]       burst_chan;
  logic [2:0]          burst_count;
  logic                burst_nonempty;
  logic                burst_err;
  logic [2:0]          segment_start;
  logic [NUM_CHAN-1:0] chan_open;
  logic [NUM_CHAN-1:0] chan_wait;
  logic [NUM_CHAN-1:0] chan_err;
  logic [NUM_CHAN-1:0] sweep;

  logic                out_free;
  logic                sweep_busy;
  logic                segment_fire;

  assign out_free     = !seg_valid || seg_ready;
  assign sweep_busy   = |sweep;
  assign segment_fire = out_free && !sweep_busy && beat_valid;

  // Sweep picks: lowest open channel among the even and among the odd ones
  logic          sweep_even_found;
  logic          sweep_odd_found;
  logic [CW-1:0] sweep_even_chan;
  logic [CW-1:0] sweep_odd_chan;

  always_comb begin
    sweep_even_found = 1'b0;
    sweep_odd_found  = 1'b0;
    sweep_even_chan  = '0;
    sweep_odd_chan   = '0;
    for (int c = NUM_CHAN - 1; c >= 0; c--) begin
      if (sweep[c]) begin
        if (c % 2 == 0) begin
          sweep_even_found = 1'b1;
          sweep_even_chan  = CW'(c);
        end else begin
          sweep_odd_found = 1'b1;
          sweep_odd_chan  = CW'(c);
        end
      end
    end
  end

  // Close a burst: eop, err, valid bytes of the last word, protocol error
  function automatic logic [6:0] close_flags(input logic bad, input logic [3:0] format,
                                            input logic aligned, input logic nonempty,
                                            input logic packet_err);
    logic       eop;
    logic       err;
    logic [3:0] last;
    logic       proto;
    eop   = 1'b1;
    err   = 1'b1;
    last  = 4'd8;
    proto = 1'b0;
    // A failed control word ends the burst with eop and err whatever its fields say
    if (!bad) begin
      if (format == 4'b0000) begin
        eop   = !nonempty || !aligned;
        err   = eop;
        proto = eop;
      end else if (format == 4'b0001) begin
        proto = !nonempty;
      end else if (format[3]) begin
        err   = packet_err || !nonempty;
        last  = (format[2:0] == 3'd0) ? 4'd8 : {1'b0, format[2:0]};
        proto = !nonempty;
      end else begin
        proto = 1'b1;
      end
    end
    return {eop, err, last, proto};
  endfunction

  // Bounds at the segment start
  // The start position is also kept as a mask of the words from the start on
  // and as a one-hot copy per entry, which selects the bounds of the entry
  // being read through one AND-OR and spares the fan-out of the start bits.
  logic [7:0]      start_window;
  logic [1:0][7:0] start_hot;
  bounds_t         start_bound;
  logic [3:0]      scope_end;
  logic [3:0]      first_pos;
  logic [3:0]      open_pos;
  logic [3:0]      next_pos;
  logic [3:0]      second_open_pos;
  logic            bad_found;
  logic            first_found;
  logic            open_found;
  logic            next_found;
  logic            second_found;
  logic            second_open_next;

  always_comb begin
    start_bound = '0;
    for (int e = 0; e < 2; e++) begin
      for (int start = 0; start < 8; start++) begin
        start_bound = start_bound | (entry_bound[e][start] & {$bits(bounds_t){start_hot[e][start]}});
      end
    end

    bad_found        = start_bound.bad_found;
    scope_end        = start_bound.scope_end;
    first_pos        = start_bound.first;
    first_found      = !first_pos[3];
    open_pos         = start_bound.open;
    open_found       = start_bound.open_found;
    next_pos         = start_bound.next;
    next_found       = start_bound.next_found;
    second_open_pos  = start_bound.second;
    second_found     = start_bound.second_found;
    second_open_next = start_bound.second_open_next;
  end

  // Continuing burst and its close
  logic          active0;
  logic [2:0]    pending0;
  logic [3:0]    run0_words;
  logic [3:0]    run0_total;
  logic [1:0]    release0;
  logic          close0;
  logic          close0_bad;
  logic          close0_aligned;
  logic [2:0]    close0_count;
  logic          close0_nonempty;
  logic          close0_packet_err;
  logic          close0_eop;
  logic          close0_err;
  logic [3:0]    close0_last;
  logic          close0_proto;
  logic          close0_good_eop;
  logic          close0_good_err;
  logic [3:0]    close0_good_last;
  logic          close0_good_proto;

  always_comb begin
    active0    = burst_state == BURST_ACTIVE;
    pending0   = (burst_nonempty && burst_count[1:0] == 2'd0) ? 3'd4 : {1'b0, burst_count[1:0]};
    run0_words = start_bound.run0_words;
    run0_total = active0 ? 4'(pending0) + run0_words : 4'd0;
    release0   = (run0_total == 4'd0) ? 2'd0 : 2'((run0_total - 4'd1) >> 2);
    close0     = active0 && first_found;
    close0_bad = start_bound.close0_bad;
    // Compare with the negated count, which is ready before the bounds are selected
    close0_aligned    = 3'(run0_words) == 3'(3'd0 - burst_count);
    close0_count      = burst_count + 3'(run0_words);
    close0_nonempty   = burst_nonempty || run0_words != 4'd0;
    close0_packet_err = burst_err || start_bound.run0_err;
    // Work out the flags of a passing word first and apply a failure last,
    // to keep the check result off the burst control word's bypass.
    {close0_good_eop, close0_good_err, close0_good_last, close0_good_proto} = close_flags(1'b0, start_bound.first_format,
                                                                                          close0_aligned, close0_nonempty,
                                                                                          close0_packet_err);
    close0_eop   = close0_bad || close0_good_eop;
    close0_err   = close0_bad || close0_good_err;
    close0_last  = close0_bad ? 4'd8 : close0_good_last;
    close0_proto = !close0_bad && close0_good_proto;
  end

  // Burst control word: channel state with the close bypassed
  // A burst control word that is found lies before every failed word, so the
  // close it follows passed its check and its flags are those of a good word.
  logic [CW-1:0] open_chan;
  logic          open_sop;
  logic          open_in_range;
  logic          open_same;
  logic          open_eff;
  logic          wait_eff;
  logic          err_eff;
  logic          open_active;
  logic          open_mark;
  logic          open_proto;

  always_comb begin
    open_chan     = start_bound.open_chan;
    open_sop      = start_bound.open_sop;
    open_in_range = start_bound.open_range;
    open_same     = close0 && open_chan == burst_chan;
    open_eff      = open_same ? !close0_good_eop : chan_open[open_chan];
    wait_eff      = chan_wait[open_chan];
    err_eff       = open_same ? (!close0_good_eop && close0_packet_err) : chan_err[open_chan];
    open_active   = open_found && open_in_range && (open_sop || open_eff);
    open_mark     = open_found && open_in_range && open_sop && open_eff;
    open_proto    = !open_in_range || open_mark || (!open_sop && !open_eff && !wait_eff);
  end

  // New burst and its close
  // The close flags take the whole run, which is what a segment that keeps the
  // closing control word contains.
  logic [3:0]    run1_words;
  logic          release1;
  logic          close1;
  logic          close1_bad;
  logic          run1_carried_err;
  logic          close1_eop;
  logic          close1_err;
  logic [3:0]    close1_last;
  logic          close1_proto;
  logic          close1_good_eop;
  logic          close1_good_err;
  logic [3:0]    close1_good_last;
  logic          close1_good_proto;

  always_comb begin
    run1_words       = start_bound.run1_words;
    release1         = open_active && start_bound.run1_long;
    close1           = open_active && next_found && !second_open_next;
    close1_bad       = start_bound.close1_bad;
    run1_carried_err = open_sop ? 1'b0 : err_eff;
    {close1_good_eop, close1_good_err, close1_good_last, close1_good_proto} = close_flags(1'b0, start_bound.next_format,
                                                                                          run1_words[2:0] == 3'd0, run1_words != 4'd0,
                                                                                          run1_carried_err || start_bound.run1_err);
    close1_eop   = close1_bad || close1_good_eop;
    close1_err   = close1_bad || close1_good_err;
    close1_last  = close1_bad ? 4'd8 : close1_good_last;
    close1_proto = !close1_bad && close1_good_proto;
  end

  // Cut the segment at the first item that would make a third operation
  // The cut is one-hot over the six places where a segment can end, and the
  // results below are picked by it, so no position arithmetic follows it.
  logic       cut_first;
  logic       cut_open;
  logic       cut_release;
  logic       cut_next;
  logic       cut_second;
  logic       cut_scope;
  logic [3:0] segment_end;

  always_comb begin
    logic [2:0] ops_first;
    logic [2:0] ops_open;
    ops_first   = 3'(release0) + 3'(close0) + ((open_found && start_bound.open_is_first) ? 3'(open_mark) : 3'd0);
    ops_open    = 3'(release0) + 3'(close0) + 3'(open_mark);
    cut_first   = first_found && ops_first > 3'd2;
    cut_open    = !cut_first && open_found && !start_bound.open_is_first && ops_open > 3'd2;
    cut_release = !cut_first && !cut_open && release1 && ops_open == 3'd2;
    cut_next    = !cut_first && !cut_open && !cut_release && close1 && ops_open + 3'(release1) == 3'd2;
    cut_second  = !cut_first && !cut_open && !cut_release && !cut_next && second_found;
    cut_scope   = !cut_first && !cut_open && !cut_release && !cut_next && !cut_second;
    segment_end = ({4{cut_first}} & first_pos) | ({4{cut_open}} & open_pos) |
                  ({4{cut_release}} & start_bound.release_end) | ({4{cut_next}} & next_pos) |
                  ({4{cut_second}} & second_open_pos) | ({4{cut_scope}} & scope_end);
  end

  // Segment results
  logic [1:0]          next_state;
  logic [CW-1:0]       next_chan;
  logic [2:0]          next_count;
  logic                next_nonempty;
  logic                next_err;
  logic [NUM_CHAN-1:0] next_open;
  logic [NUM_CHAN-1:0] next_wait;
  logic [NUM_CHAN-1:0] next_chan_err;
  logic [NUM_CHAN-1:0] next_sweep;
  logic [2:0]          next_start;
  logic                walk_done;

  logic [2:0]          walk_run0_first;
  logic [3:0]          walk_run0_words;
  logic [2:0]          walk_run1_first;
  logic [3:0]          walk_run1_words;
  logic                walk_close0;
  logic                walk_close0_eop;
  logic                walk_close0_err;
  logic [3:0]          walk_close0_last;
  logic                walk_mark;
  logic [CW-1:0]       walk_mark_chan;
  logic                walk_open;
  logic                walk_open_sop;
  logic [CW-1:0]       walk_open_chan;
  logic                walk_close1;
  logic                walk_close1_eop;
  logic                walk_close1_err;
  logic [3:0]          walk_close1_last;
  logic                walk_crc;
  logic                walk_idle_none;
  logic                walk_idle_first;
  logic                walk_idle_gap;
  logic                walk_idle_next;
  logic                walk_words;
  logic [2:0]          walk_proto;
  logic [1:0]          walk_bursts;

  always_comb begin
    logic       take_first;
    logic       take_open;
    logic       take_next;
    logic       take_bad;
    logic       release_short;
    logic [3:0] kept1_words;
    logic       run1_packet_err;
    logic       open_value;
    logic       wait_value;
    logic       err_value;
    logic       sweep_all;

    // Items kept by the cut
    take_first    = first_found && !cut_first;
    take_open     = open_found && !cut_first && !cut_open;
    take_next     = take_open && next_found && !cut_next &&
                    (!cut_release || start_bound.next_in_release) && (!cut_second || !start_bound.second_is_next);
    take_bad      = bad_found && (cut_scope || (cut_release && start_bound.bad_in_release));

    // Words of the new burst, cut short only at a release
    release_short   = cut_release && !start_bound.next_in_release;
    kept1_words     = !take_open ? 4'd0 : (release_short ? 4'd4 : run1_words);
    run1_packet_err = run1_carried_err || (release_short ? start_bound.run1_err_release : start_bound.run1_err);

    // The continuing run always ends at the first control word
    walk_run0_first = segment_start;
    walk_run0_words = active0 ? run0_words : 4'd0;
    walk_run1_first = 3'(open_pos + 4'd1);
    walk_run1_words = open_active ? kept1_words : 4'd0;

    // Data words seen outside any burst, as terms of the word masks
    walk_idle_none  = !active0 && burst_state == BURST_NONE;
    walk_idle_first = take_first && !take_open;
    walk_idle_gap   = take_first && take_open && !start_bound.open_is_first;
    walk_idle_next  = take_next;
    walk_words      = 1'b1;

    walk_close0      = close0 && take_first;
    walk_close0_eop  = close0_eop;
    walk_close0_err  = close0_err;
    walk_close0_last = close0_last;
    walk_open        = take_open && open_active;
    walk_open_sop    = open_sop;
    walk_open_chan   = open_chan;
    walk_mark        = take_open && open_mark;
    walk_mark_chan   = open_chan;
    walk_close1      = close1 && take_next;
    walk_close1_eop  = close1_eop;
    walk_close1_err  = close1_err;
    walk_close1_last = close1_last;

    // Event flags and word masks
    walk_crc    = take_bad;
    walk_bursts = {walk_close1, walk_close0};
    walk_proto  = {walk_close0 && close0_proto, walk_close1 && close1_proto, take_open && open_proto};

    // Burst state
    next_state    = burst_state;
    next_chan     = burst_chan;
    next_count    = burst_count;
    next_nonempty = burst_nonempty;
    next_err      = burst_err;
    sweep_all     = take_bad;
    if (take_bad) begin
      next_state = BURST_DISCARD;
    end else if (take_next) begin
      next_state = BURST_NONE;
    end else if (take_open) begin
      next_state    = open_active ? BURST_ACTIVE : BURST_DISCARD;
      next_chan     = open_chan;
      next_count    = 3'(kept1_words);
      next_nonempty = kept1_words != 4'd0;
      next_err      = run1_packet_err;
    end else if (take_first) begin
      next_state = BURST_NONE;
    end else if (active0) begin
      next_count    = close0_count;
      next_nonempty = close0_nonempty;
      next_err      = close0_packet_err;
    end

    // Channel table: the close of the continuing burst, then the new burst
    open_value = open_sop ? 1'b1 : open_eff;
    wait_value = open_sop ? 1'b0 : wait_eff;
    err_value  = open_sop ? 1'b0 : err_eff;
    if (walk_close1) begin
      open_value = !close1_eop;
      err_value  = close1_eop ? 1'b0 : run1_packet_err;
    end
    next_open     = chan_open;
    next_wait     = chan_wait;
    next_chan_err = chan_err;
    if (walk_close0) begin
      next_open[burst_chan]     = !close0_eop;
      next_chan_err[burst_chan] = close0_eop ? 1'b0 : close0_packet_err;
    end
    if (take_open && open_in_range) begin
      next_open[open_chan]     = open_value;
      next_wait[open_chan]     = wait_value;
      next_chan_err[open_chan] = err_value;
    end

    // Only an uncut segment reaches the end of the beat, also when a failed
    // last word ends it
    next_start = 3'(segment_end);
    walk_done  = cut_scope && scope_end[3];

    // A reset marker ends the open burst and every open packet
    if (beat_token) begin
      walk_run0_words = 4'd0;
      walk_run1_words = 4'd0;
      walk_close0     = active0;
      walk_close0_eop = 1'b1;
      walk_close0_err = 1'b1;
      walk_close0_last = 4'd8;
      walk_open       = 1'b0;
      walk_mark       = 1'b0;
      walk_close1     = 1'b0;
      walk_crc        = 1'b0;
      walk_words      = 1'b0;
      walk_proto      = 3'd0;
      walk_bursts     = 2'd0;
      next_open       = chan_open;
      if (active0) begin
        next_open[burst_chan] = 1'b0;
      end
      sweep_all  = 1'b1;
      next_start = 3'd0;
      walk_done  = 1'b1;
    end

    // End every open packet and resynchronize every channel
    next_sweep = sweep;
    if (sweep_all) begin
      next_sweep    = next_open;
      next_open     = '0;
      next_wait     = '1;
      next_chan_err = '0;
      next_state    = BURST_DISCARD;
    end
  end

  // Segment output register

  assign beat_done = segment_fire && walk_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      seg_valid      <= 1'b0;
      burst_state    <= BURST_DISCARD;
      burst_chan     <= '0;
      burst_count    <= 3'd0;
      burst_nonempty <= 1'b0;
      burst_err      <= 1'b0;
      segment_start  <= 3'd0;
      start_window   <= 8'hFF;
      start_hot      <= {8'h00, 8'h01};
      chan_open      <= '0;
      chan_wait      <= '1;
      chan_err       <= '0;
      sweep          <= '0;
    end else if (out_free) begin
      seg_valid <= sweep_busy || beat_valid;
      if (sweep_busy) begin
        if (sweep_even_found) begin
          sweep[sweep_even_chan] <= 1'b0;
        end
        if (sweep_odd_found) begin
          sweep[sweep_odd_chan] <= 1'b0;
        end
      end else if (beat_valid) begin
        burst_state    <= next_state;
        burst_chan     <= next_chan;
        burst_count    <= next_count;
        burst_nonempty <= next_nonempty;
        burst_err      <= next_err;
        segment_start  <= next_start;
        start_window   <= 8'hFF << next_start;
        for (int e = 0; e < 2; e++) begin
          start_hot[e] <= (walk_done ? read_hot[1-e] : read_hot[e]) ? 8'h01 << next_start : 8'd0;
        end
        chan_open      <= next_open;
        chan_wait      <= next_wait;
        chan_err       <= next_chan_err;
        sweep          <= next_sweep;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      seg_data <= beat_data;
      if (sweep_busy) begin
        seg_run0_words   <= 4'd0;
        seg_run1_words   <= 4'd0;
        seg_close0       <= 1'b0;
        seg_close1       <= 1'b0;
        seg_open         <= 1'b0;
        seg_mark[0]      <= 1'b1;
        seg_mark[1]      <= sweep_even_found && sweep_odd_found;
        seg_mark_chan[0] <= sweep_even_found ? sweep_even_chan : sweep_odd_chan;
        seg_mark_chan[1] <= sweep_odd_chan;
      end else begin
        seg_run0_words   <= walk_run0_words;
        seg_run1_words   <= walk_run1_words;
        seg_close0       <= walk_close0;
        seg_close1       <= walk_close1;
        seg_open         <= walk_open;
        seg_mark[0]      <= walk_mark;
        seg_mark[1]      <= 1'b0;
        seg_mark_chan[0] <= walk_mark_chan;
        seg_mark_chan[1] <= walk_mark_chan;
      end
      seg_run0_first  <= walk_run0_first;
      seg_run1_first  <= walk_run1_first;
      seg_close0_eop  <= walk_close0_eop;
      seg_close0_err  <= walk_close0_err;
      seg_close0_last <= walk_close0_last;
      seg_open_sop    <= walk_open_sop;
      seg_open_chan   <= walk_open_chan;
      seg_close1_eop  <= walk_close1_eop;
      seg_close1_err  <= walk_close1_err;
      seg_close1_last <= walk_close1_last;
    end
  end

  // Event counts
  // The word masks of a segment are formed in the cycle after it from
  // registered terms, and counted in the cycle after that, to keep the span
  // logic and the adders off the segment decision.
  logic       term_crc;
  logic [2:0] term_proto;
  logic [1:0] term_bursts;
  logic       term_words;
  logic       term_idle_none;
  logic       term_idle_first;
  logic       term_idle_gap;
  logic       term_idle_next;
  logic [3:0] term_first;
  logic [3:0] term_open;
  logic [3:0] term_next;
  logic [3:0] term_end;
  logic [7:0] term_window;
  logic [7:0] term_ctrl;
  logic [7:0] term_err;

  always_ff @(posedge clk) begin
    if (reset || !segment_fire) begin
      term_crc    <= 1'b0;
      term_proto  <= 3'd0;
      term_bursts <= 2'd0;
      term_words  <= 1'b0;
    end else begin
      term_crc    <= walk_crc;
      term_proto  <= walk_proto;
      term_bursts <= walk_bursts;
      term_words  <= walk_words;
    end
  end

  always_ff @(posedge clk) begin
    term_idle_none  <= walk_idle_none;
    term_idle_first <= walk_idle_first;
    term_idle_gap   <= walk_idle_gap;
    term_idle_next  <= walk_idle_next;
    term_first      <= first_pos;
    term_open       <= open_pos;
    term_next       <= next_pos;
    term_end        <= segment_end;
    term_window     <= start_window;
    term_ctrl       <= beat_ctrl;
    term_err        <= beat_err;
  end

  logic [7:0] idle_mask;
  logic [7:0] pcs_mask;

  always_comb begin
    logic [7:0] taken;
    taken     = term_words ? term_window & span(4'd0, term_end) : 8'd0;
    idle_mask = 8'd0;
    if (term_idle_none) begin
      idle_mask = idle_mask | (term_window & span(4'd0, term_first));
    end
    if (term_idle_first) begin
      idle_mask = idle_mask | span(term_first + 4'd1, term_end);
    end
    if (term_idle_gap) begin
      idle_mask = idle_mask | span(term_first + 4'd1, term_open);
    end
    if (term_idle_next) begin
      idle_mask = idle_mask | span(term_next + 4'd1, term_end);
    end
    idle_mask = idle_mask & ~term_ctrl & taken;
    pcs_mask  = term_err & ~term_ctrl & taken;
  end

  logic       event_crc;
  logic [7:0] event_idle;
  logic [2:0] event_proto;
  logic [7:0] event_pcs;
  logic [1:0] event_bursts;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_crc    <= 1'b0;
      event_idle   <= 8'd0;
      event_proto  <= 3'd0;
      event_pcs    <= 8'd0;
      event_bursts <= 2'd0;
    end else begin
      event_crc    <= term_crc;
      event_idle   <= idle_mask;
      event_proto  <= term_proto;
      event_pcs    <= pcs_mask;
      event_bursts <= term_bursts;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      evt_crc_err   <= 4'd0;
      evt_proto_err <= 4'd0;
      evt_pcs_err   <= 4'd0;
      evt_bursts    <= 4'd0;
    end else begin
      evt_crc_err   <= 4'(event_crc);
      evt_proto_err <= 4'($countones(event_idle)) + 4'($countones(event_proto));
      evt_pcs_err   <= 4'($countones(event_pcs));
      evt_bursts    <= 4'($countones(event_bursts));
    end
  end

endmodule
