// Parser and cutter unit testbench

module parser_tb #(
  parameter int NUM_CHAN = 64
);

  localparam int CW = $clog2(NUM_CHAN);

  localparam logic [23:0] CRC_POLY = 24'h328B63;

  // Mode A beat rate against the core clock, in beats per 14750 cycles
  localparam int RATE_NUM = 7696;
  localparam int RATE_DEN = 14750;

  logic clk;
  logic reset;

  logic         eb_valid;
  logic         eb_ready;
  logic [511:0] eb_data;
  logic [7:0]   eb_ctrl;
  logic [7:0]   eb_err;
  logic         rx_reset_seen;

  logic                 seg_valid;
  logic                 seg_ready;
  logic [511:0]         seg_data;
  logic [2:0]           seg_run0_first;
  logic [3:0]           seg_run0_words;
  logic [2:0]           seg_run1_first;
  logic [3:0]           seg_run1_words;
  logic                 seg_close0;
  logic                 seg_close0_eop;
  logic                 seg_close0_err;
  logic [3:0]           seg_close0_last;
  logic [1:0]           seg_mark;
  logic [1:0][CW-1:0]   seg_mark_chan;
  logic                 seg_open;
  logic                 seg_open_sop;
  logic [CW-1:0]        seg_open_chan;
  logic                 seg_close1;
  logic                 seg_close1_eop;
  logic                 seg_close1_err;
  logic [3:0]           seg_close1_last;

  logic [1:0]           cut_valid;
  logic [1:0]           cut_mark;
  logic [1:0][CW-1:0]   cut_chan;
  logic [1:0]           cut_sop;
  logic [1:0]           cut_eop;
  logic [1:0]           cut_err;
  logic [1:0][5:0]      cut_bytes;
  logic [1:0][255:0]    cut_data;
  logic                 enq_ready;

  logic [3:0] evt_crc_err;
  logic [3:0] evt_proto_err;
  logic [3:0] evt_pcs_err;
  logic [3:0] evt_bursts;

  burst_parser #(.NUM_CHAN(NUM_CHAN)) u_parser (
    .clk             (clk),
    .reset           (reset),
    .eb_valid        (eb_valid),
    .eb_ready        (eb_ready),
    .eb_data         (eb_data),
    .eb_ctrl         (eb_ctrl),
    .eb_err          (eb_err),
    .rx_reset_seen   (rx_reset_seen),
    .seg_valid       (seg_valid),
    .seg_ready       (seg_ready),
    .seg_data        (seg_data),
    .seg_run0_first  (seg_run0_first),
    .seg_run0_words  (seg_run0_words),
    .seg_run1_first  (seg_run1_first),
    .seg_run1_words  (seg_run1_words),
    .seg_close0      (seg_close0),
    .seg_close0_eop  (seg_close0_eop),
    .seg_close0_err  (seg_close0_err),
    .seg_close0_last (seg_close0_last),
    .seg_mark        (seg_mark),
    .seg_mark_chan   (seg_mark_chan),
    .seg_open        (seg_open),
    .seg_open_sop    (seg_open_sop),
    .seg_open_chan   (seg_open_chan),
    .seg_close1      (seg_close1),
    .seg_close1_eop  (seg_close1_eop),
    .seg_close1_err  (seg_close1_err),
    .seg_close1_last (seg_close1_last),
    .evt_crc_err     (evt_crc_err),
    .evt_proto_err   (evt_proto_err),
    .evt_pcs_err     (evt_pcs_err),
    .evt_bursts      (evt_bursts)
  );

  cell_cutter #(.NUM_CHAN(NUM_CHAN)) u_cutter (
    .clk             (clk),
    .reset           (reset),
    .seg_valid       (seg_valid),
    .seg_ready       (seg_ready),
    .seg_data        (seg_data),
    .seg_run0_first  (seg_run0_first),
    .seg_run0_words  (seg_run0_words),
    .seg_run1_first  (seg_run1_first),
    .seg_run1_words  (seg_run1_words),
    .seg_close0      (seg_close0),
    .seg_close0_eop  (seg_close0_eop),
    .seg_close0_err  (seg_close0_err),
    .seg_close0_last (seg_close0_last),
    .seg_mark        (seg_mark),
    .seg_mark_chan   (seg_mark_chan),
    .seg_open        (seg_open),
    .seg_open_sop    (seg_open_sop),
    .seg_open_chan   (seg_open_chan),
    .seg_close1      (seg_close1),
    .seg_close1_eop  (seg_close1_eop),
    .seg_close1_err  (seg_close1_err),
    .seg_close1_last (seg_close1_last),
    .cut_valid       (cut_valid),
    .cut_mark        (cut_mark),
    .cut_chan        (cut_chan),
    .cut_sop         (cut_sop),
    .cut_eop         (cut_eop),
    .cut_err         (cut_err),
    .cut_bytes       (cut_bytes),
    .cut_data        (cut_data),
    .enq_ready       (enq_ready)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Stored cells, as the enqueue side keeps them
  typedef struct {
    logic [3:0][63:0] data;
    bit               sop;
    bit               eop;
    bit               err;
    int               bytes;
  } cell_t;

  typedef cell_t cell_list_t [$];

  // Each store is one list in arrival order, with the place of every channel's last cell
  cell_t model_stored [$];
  int    model_chans [$];
  int    model_tail [NUM_CHAN];
  cell_t dut_stored [$];
  int    dut_chans [$];
  int    dut_tail [NUM_CHAN];

  typedef struct {
    bit           marker;
    logic [511:0] data;
    logic [7:0]   ctrl;
    logic [7:0]   err;
  } item_t;

  item_t items [$];

  int    failures;
  int    test_failures;
  int    seed;
  string fault;

  // Bit-serial CRC24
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

  // Apply a cell or a mark to the reference store (0) or the design's store (1)
  function automatic void store_cell(input bit to_design, input int chan, input cell_t stored);
    if (to_design) begin
      dut_stored.push_back(stored);
      dut_chans.push_back(chan);
      dut_tail[chan] = dut_stored.size() - 1;
    end else begin
      model_stored.push_back(stored);
      model_chans.push_back(chan);
      model_tail[chan] = model_stored.size() - 1;
    end
  endfunction

  function automatic void store_mark(input bit to_design, input int chan);
    int last;
    if (to_design) begin
      last = dut_tail[chan];
      if (last >= 0 && !dut_stored[last].eop) begin
        dut_stored[last].eop = 1'b1;
        dut_stored[last].err = 1'b1;
      end
    end else begin
      last = model_tail[chan];
      if (last >= 0 && !model_stored[last].eop) begin
        model_stored[last].eop = 1'b1;
        model_stored[last].err = 1'b1;
      end
    end
  endfunction

  function automatic void store_clear();
    model_stored.delete();
    model_chans.delete();
    dut_stored.delete();
    dut_chans.delete();
    for (int c = 0; c < NUM_CHAN; c++) begin
      model_tail[c] = -1;
      dut_tail[c] = -1;
    end
  endfunction

  // Cells of one channel, in order
  function automatic cell_list_t channel_cells(input bit from_design, input int chan);
    cell_list_t list;
    if (from_design) begin
      foreach (dut_chans[n]) begin
        if (dut_chans[n] == chan) begin
          list.push_back(dut_stored[n]);
        end
      end
    end else begin
      foreach (model_chans[n]) begin
        if (model_chans[n] == chan) begin
          list.push_back(model_stored[n]);
        end
      end
    end
    return list;
  endfunction

  // Stream generator
  logic [63:0] stream_word [$];
  bit          stream_ctrl [$];
  bit          stream_err [$];
  logic [23:0] gen_crc;
  bit          gen_open [256];

  task automatic stream_clear();
    stream_word.delete();
    stream_ctrl.delete();
    stream_err.delete();
    gen_crc = 24'hFFFFFF;
    for (int c = 0; c < 256; c++) begin
      gen_open[c] = 1'b0;
    end
  endtask

  task automatic push_data(input logic [63:0] word, input bit err);
    stream_word.push_back(word);
    stream_ctrl.push_back(1'b0);
    stream_err.push_back(err);
    gen_crc = crc_word(gen_crc, word);
  endtask

  task automatic push_random_data(input int count);
    for (int n = 0; n < count; n++) begin
      push_data({$urandom, $urandom}, 1'b0);
    end
  endtask

  task automatic push_control(input bit burst, input bit sop, input logic [3:0] format, input int chan,
                              input bit bad_crc = 1'b0, input bit err = 1'b0);
    logic [63:0] word;
    logic [23:0] crc;
    int          flip;
    word = {1'b1, burst, sop, format, 1'($urandom), 16'($urandom), 8'(chan), 8'($urandom), 24'd0};
    crc = crc_word(gen_crc, word);
    word[23:0] = crc ^ 24'hFFFFFF;
    if (bad_crc) begin
      flip = $urandom_range(23, 0);
      word[flip] = ~word[flip];
    end
    stream_word.push_back(word);
    stream_ctrl.push_back(1'b1);
    stream_err.push_back(err);
    gen_crc = 24'hFFFFFF;
  endtask

  task automatic push_idle(input logic [3:0] format = 4'd0);
    push_control(1'b0, 1'b0, format, 0);
  endtask

  // Cut the stream into beats, padding the last beat with idle control words or data
  task automatic stream_to_items(input bit pad_with_data = 1'b0);
    item_t item;
    while (stream_word.size() % 8 != 0) begin
      if (pad_with_data) begin
        push_random_data(1);
      end else begin
        push_idle();
      end
    end
    while (stream_word.size() > 0) begin
      item.marker = 1'b0;
      for (int i = 0; i < 8; i++) begin
        item.data[64*i +: 64] = stream_word.pop_front();
        item.ctrl[i] = stream_ctrl.pop_front();
        item.err[i] = stream_err.pop_front();
      end
      items.push_back(item);
    end
  endtask

  task automatic push_marker();
    item_t item;
    stream_to_items(1'b1);
    item = '{marker: 1'b1, data: '0, ctrl: '0, err: '0};
    items.push_back(item);
  endtask

  // Reference model
  localparam int NONE = 0;
  localparam int DISCARD = 1;
  localparam int ACTIVE = 2;

  int model_crc_errors;
  int model_proto_errors;
  int model_pcs_errors;
  int model_bursts;
  int model_marks;
  int model_cells;

  task automatic run_model();
    logic [23:0]  crc;
    bit           crc_unknown;
    bit           crc_failed;
    int           state;
    int           chan;
    bit           burst_sop;
    bit           burst_err;
    logic [63:0]  burst_words [$];
    bit           open [NUM_CHAN];
    bit           waiting [NUM_CHAN];
    bit           packet_err [NUM_CHAN];

    model_crc_errors   = 0;
    model_proto_errors = 0;
    model_pcs_errors   = 0;
    model_bursts       = 0;
    model_marks        = 0;
    model_cells        = 0;
    store_clear();
    for (int c = 0; c < NUM_CHAN; c++) begin
      open[c] = 1'b0;
      waiting[c] = 1'b1;
      packet_err[c] = 1'b0;
    end
    // The first control word after a reset fails like one after a marker
    crc         = 24'hFFFFFF;
    crc_unknown = 1'b1;
    crc_failed  = 1'b1;
    state       = DISCARD;
    chan        = 0;
    burst_sop   = 1'b0;
    burst_err   = 1'b0;

    foreach (items[n]) begin
      if (items[n].marker) begin
        if (state == ACTIVE) begin
          close_burst(chan, burst_words, burst_sop, 1'b1, 1'b1, 8);
          open[chan] = 1'b0;
        end
        sweep_model(open, waiting, packet_err);
        state = DISCARD;
        crc_unknown = 1'b1;
        crc_failed = 1'b1;
        continue;
      end
      for (int i = 0; i < 8; i++) begin
        logic [63:0] word;
        word = items[n].data[64*i +: 64];
        if (!items[n].ctrl[i]) begin
          crc = crc_word(crc, word);
          if (items[n].err[i]) begin
            model_pcs_errors++;
          end
          if (state == ACTIVE) begin
            burst_words.push_back(word);
            burst_err |= items[n].err[i];
          end else if (state == NONE) begin
            model_proto_errors++;
          end
        end else begin
          bit          bad;
          bit          is_burst;
          bit          sop;
          logic [3:0]  format;
          int          field_chan;

          crc = crc_word(crc, {word[63:24], 24'd0});
          bad = items[n].err[i] || crc_failed || (!crc_unknown && ((crc ^ word[23:0]) != 24'hFFFFFF) && fault != "crc");
          crc = 24'hFFFFFF;
          crc_unknown = 1'b0;
          crc_failed = 1'b0;
          is_burst = word[62];
          sop = word[61];
          format = word[60:57];
          field_chan = int'(word[39:32]);

          // Close
          if (state == ACTIVE) begin
            bit eop;
            bit err;
            int last;
            int count;
            count = burst_words.size();
            eop = 1'b0;
            err = 1'b0;
            last = 8;
            model_bursts++;
            if (bad) begin
              eop = 1'b1;
              err = 1'b1;
            end else if (format == 4'b0000) begin
              if (count == 0 || count % 8 != 0) begin
                eop = 1'b1;
                err = 1'b1;
                model_proto_errors++;
              end
            end else if (format == 4'b0001) begin
              eop = 1'b1;
              err = 1'b1;
              if (count == 0) begin
                model_proto_errors++;
              end
            end else if (format[3]) begin
              eop = 1'b1;
              err = burst_err || count == 0;
              last = (format[2:0] == 3'd0) ? 8 : int'(format[2:0]);
              if (count == 0) begin
                model_proto_errors++;
              end
            end else begin
              eop = 1'b1;
              err = 1'b1;
              model_proto_errors++;
            end
            close_burst(chan, burst_words, burst_sop, eop, err, last);
            if (eop) begin
              open[chan] = 1'b0;
              packet_err[chan] = 1'b0;
            end else begin
              packet_err[chan] = burst_err;
            end
          end

          // Open
          if (bad) begin
            model_crc_errors++;
            sweep_model(open, waiting, packet_err);
            state = DISCARD;
          end else if (!is_burst) begin
            state = NONE;
          end else if (field_chan >= NUM_CHAN) begin
            model_proto_errors++;
            state = DISCARD;
          end else if (sop) begin
            if (open[field_chan]) begin
              model_proto_errors++;
              store_mark(1'b0, field_chan);
              model_marks++;
            end
            open[field_chan] = 1'b1;
            waiting[field_chan] = 1'b0;
            packet_err[field_chan] = 1'b0;
            state = ACTIVE;
            chan = field_chan;
            burst_sop = 1'b1;
            burst_err = 1'b0;
          end else if (open[field_chan]) begin
            state = ACTIVE;
            chan = field_chan;
            burst_sop = 1'b0;
            burst_err = packet_err[field_chan];
          end else begin
            if (!waiting[field_chan]) begin
              model_proto_errors++;
            end
            state = DISCARD;
          end
        end
      end
    end
  endtask

  task automatic close_burst(input int chan, ref logic [63:0] words [$], input bit sop, input bit eop,
                             input bit err, input int last);
    cell_t stored;
    int    count;
    count = words.size();
    if (count == 0) begin
      store_mark(1'b0, chan);
      model_marks++;
      return;
    end
    for (int first = 0; first < count; first += 4) begin
      int in_cell;
      in_cell = (count - first < 4) ? count - first : 4;
      stored.data = '0;
      for (int j = 0; j < in_cell; j++) begin
        stored.data[j] = words[first + j];
      end
      stored.sop = sop && first == 0;
      stored.eop = eop && first + 4 >= count;
      stored.err = stored.eop && err;
      stored.bytes = stored.eop ? (in_cell - 1) * 8 + last : 32;
      store_cell(1'b0, chan, stored);
      model_cells++;
    end
    words.delete();
  endtask

  task automatic sweep_model(ref bit open [NUM_CHAN], ref bit waiting [NUM_CHAN], ref bit packet_err [NUM_CHAN]);
    for (int c = 0; c < NUM_CHAN; c++) begin
      if (open[c]) begin
        store_mark(1'b0, c);
        model_marks++;
      end
      open[c] = 1'b0;
      waiting[c] = 1'b1;
      packet_err[c] = 1'b0;
    end
  endtask

  // Beat source in front of the parser
  item_t eb_queue [$];
  bit    paced;
  int    ready_percent;
  int    rate_accumulator;
  int    eb_queue_peak;
  bit    source_on;

  always @(posedge clk) begin
    if (reset || !source_on) begin
      eb_valid         <= 1'b0;
      rx_reset_seen    <= 1'b0;
      rate_accumulator <= 0;
    end else begin
      if (eb_valid && eb_ready) begin
        void'(eb_queue.pop_front());
      end
      if (paced) begin
        if (rate_accumulator + RATE_NUM >= RATE_DEN) begin
          rate_accumulator <= rate_accumulator + RATE_NUM - RATE_DEN;
          if (items.size() > 0) begin
            eb_queue.push_back(items.pop_front());
          end
        end else begin
          rate_accumulator <= rate_accumulator + RATE_NUM;
        end
      end else if (items.size() > 0 && eb_queue.size() < 4) begin
        eb_queue.push_back(items.pop_front());
      end
      if (eb_queue.size() > eb_queue_peak) begin
        eb_queue_peak = eb_queue.size();
      end
      if (eb_queue.size() > 0 && eb_queue[0].marker) begin
        eb_valid      <= 1'b0;
        rx_reset_seen <= 1'b1;
        void'(eb_queue.pop_front());
      end else begin
        rx_reset_seen <= 1'b0;
        eb_valid      <= eb_queue.size() > 0;
        if (eb_queue.size() > 0) begin
          eb_data <= eb_queue[0].data;
          eb_ctrl <= eb_queue[0].ctrl;
          eb_err  <= eb_queue[0].err;
        end
      end
    end
  end

  always @(posedge clk) begin
    enq_ready <= reset || ($urandom_range(99, 0) < ready_percent);
  end

  // Collect operations and events
  int dut_crc_errors;
  int dut_proto_errors;
  int dut_pcs_errors;
  int dut_bursts;
  int dut_marks;
  int dut_cells;
  int dual_cycles;
  int last_activity;
  int cycle;
  int first_take;
  int dut_beats_taken;
  int last_take;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset) begin
      dut_crc_errors   += int'(evt_crc_err);
      dut_proto_errors += int'(evt_proto_err);
      dut_pcs_errors   += int'(evt_pcs_err);
      dut_bursts       += int'(evt_bursts);
      if (eb_valid || seg_valid || cut_valid != 2'b00) begin
        last_activity = cycle;
      end
      if (eb_valid && eb_ready) begin
        dut_beats_taken++;
        if (first_take < 0) begin
          first_take = cycle;
        end
        last_take = cycle;
      end
      if (cut_valid == 2'b10) begin
        $error("slot 1 valid without slot 0");
        failures++;
      end
      if (enq_ready) begin
        if (cut_valid == 2'b11) begin
          dual_cycles++;
        end
        for (int k = 0; k < 2; k++) begin
          if (cut_valid[k]) begin
            if (cut_err[k] && !cut_eop[k]) begin
              $error("err without eop on slot %0d", k);
              failures++;
            end
            if (int'(cut_chan[k]) >= NUM_CHAN) begin
              $error("channel %0d out of range", cut_chan[k]);
              failures++;
            end
            if (cut_mark[k]) begin
              // Lose every fourth mark when asked to, to show the comparison fails
              if (!(fault == "mark" && dut_marks % 4 == 3)) begin
                store_mark(1'b1, int'(cut_chan[k]));
              end
              dut_marks++;
            end else begin
              cell_t stored;
              if (!cut_eop[k] && cut_bytes[k] != 6'd32) begin
                $error("stored without eop carries %0d bytes", cut_bytes[k]);
                failures++;
              end
              if (cut_bytes[k] == 6'd0 || cut_bytes[k] > 6'd32) begin
                $error("stored carries %0d bytes", cut_bytes[k]);
                failures++;
              end
              stored.data  = cut_data[k];
              stored.sop   = cut_sop[k];
              stored.eop   = cut_eop[k];
              stored.err   = cut_err[k];
              stored.bytes = int'(cut_bytes[k]);
              if (fault == "bytes" && cut_eop[k] && cut_bytes[k] > 6'd8) begin
                stored.bytes = stored.bytes - 1;
              end
              store_cell(1'b1, int'(cut_chan[k]), stored);
              dut_cells++;
            end
          end
        end
      end
    end
  end

  // Run one prepared stream and compare
  task automatic run_test(input string name, input bit paced_source, input int ready);
    int start;
    int mismatches;
    int beats;

    beats = items.size();
    run_model();
    dut_crc_errors   = 0;
    dut_proto_errors = 0;
    dut_pcs_errors   = 0;
    dut_bursts       = 0;
    dut_marks        = 0;
    dut_cells        = 0;
    dual_cycles      = 0;
    eb_queue_peak    = 0;
    first_take       = -1;
    dut_beats_taken  = 0;
    last_take        = -1;
    eb_queue.delete();
    paced            = paced_source;
    ready_percent    = ready;

    reset     = 1'b1;
    source_on = 1'b0;
    repeat (4) @(posedge clk);
    reset = 1'b0;
    @(posedge clk);
    start = cycle;
    source_on = 1'b1;
    last_activity = cycle;
    while (items.size() > 0 || eb_queue.size() > 0 || cycle - last_activity < 40) begin
      @(posedge clk);
    end
    source_on = 1'b0;

    mismatches = 0;
    for (int c = 0; c < NUM_CHAN; c++) begin
      cell_list_t want_list;
      cell_list_t got_list;
      want_list = channel_cells(1'b0, c);
      got_list = channel_cells(1'b1, c);
      if (want_list.size() != got_list.size()) begin
        if (mismatches < 5) begin
          $display("  channel %0d: %0d cells expected, %0d stored", c, want_list.size(), got_list.size());
        end
        mismatches++;
      end else begin
        for (int n = 0; n < want_list.size(); n++) begin
          cell_t want;
          cell_t got;
          int    valid_words;
          bit    same;
          want = want_list[n];
          got = got_list[n];
          valid_words = (want.bytes + 7) / 8;
          same = want.sop == got.sop && want.eop == got.eop && want.err == got.err && want.bytes == got.bytes;
          for (int j = 0; j < valid_words && j < 4; j++) begin
            same &= want.data[j] === got.data[j];
          end
          if (!same) begin
            if (mismatches < 5) begin
              $display("  channel %0d cell %0d: expected sop %0d eop %0d err %0d bytes %0d, got sop %0d eop %0d err %0d bytes %0d%s",
                       c, n, want.sop, want.eop, want.err, want.bytes, got.sop, got.eop, got.err, got.bytes,
                       (want.data == got.data) ? "" : ", data differs");
            end
            mismatches++;
          end
        end
      end
    end
    if (dut_crc_errors != model_crc_errors || dut_proto_errors != model_proto_errors ||
        dut_pcs_errors != model_pcs_errors || dut_bursts != model_bursts) begin
      $display("  events crc %0d/%0d proto %0d/%0d pcs %0d/%0d bursts %0d/%0d (got/expected)",
               dut_crc_errors, model_crc_errors, dut_proto_errors, model_proto_errors,
               dut_pcs_errors, model_pcs_errors, dut_bursts, model_bursts);
      mismatches++;
    end
    if (paced_source && eb_queue_peak >= 64) begin
      $display("  elastic buffer would overflow: %0d beats waiting", eb_queue_peak);
      mismatches++;
    end
    $display("%s %s: beats %0d  cycles %0d  cells %0d  marks %0d  dual %0d  peak %0d  crc %0d proto %0d pcs %0d bursts %0d",
             name, (mismatches == 0) ? "PASS" : "FAIL", beats, cycle - start - 40, dut_cells, dut_marks,
             dual_cycles, eb_queue_peak, dut_crc_errors, dut_proto_errors, dut_pcs_errors, dut_bursts);
    if (mismatches != 0) begin
      test_failures++;
    end
  endtask

  // Random traffic on a few channels, with errors at a given rate
  task automatic gen_random(input int bursts, input int channels, input int error_percent, input int marker_percent);
    logic [3:0] close_format;
    close_format = 4'd0;
    for (int b = 0; b < bursts; b++) begin
      int  chan;
      bit  sop;
      bit  eop;
      int  length;
      bit  bad_crc;
      bit  cw_err;
      int  kind;

      chan = $urandom_range(channels - 1, 0);
      sop = !gen_open[chan];
      eop = $urandom_range(2, 0) == 0;
      length = eop ? $urandom_range(32, 1) : 8 * $urandom_range(4, 1);
      bad_crc = 1'b0;
      cw_err = 1'b0;
      kind = (int'($urandom_range(99, 0)) < error_percent) ? $urandom_range(10, 1) : 0;
      case (kind)
        1: bad_crc = 1'b1;
        2: cw_err = 1'b1;
        3: chan = NUM_CHAN + $urandom_range(255 - NUM_CHAN, 0);
        4: sop = !sop;
        5: length = eop ? length : length + $urandom_range(7, 1);
        6: length = 0;
        7: eop = 1'b0;
        default: ;
      endcase
      if (int'($urandom_range(99, 0)) < marker_percent) begin
        push_marker();
        for (int c = 0; c < 256; c++) begin
          gen_open[c] = 1'b0;
        end
      end
      push_control(1'b1, sop, close_format, chan, bad_crc, cw_err);
      if (chan < 256) begin
        gen_open[chan] = !eop;
      end
      for (int n = 0; n < length; n++) begin
        push_data({$urandom, $urandom}, (kind == 8) && n == 0);
      end
      if (eop) begin
        close_format = {1'b1, 3'($urandom_range(7, 0))};
      end else begin
        close_format = 4'd0;
      end
      if (kind == 9) begin
        close_format = {1'b0, 3'($urandom_range(7, 1))};
      end
      if (kind == 10) begin
        close_format = 4'b0001;
      end
      if ($urandom_range(3, 0) == 0) begin
        push_idle(close_format);
        close_format = 4'd0;
        if ($urandom_range(3, 0) == 0) begin
          push_random_data($urandom_range(3, 1));
        end
      end
    end
    push_idle(close_format);
  endtask


  initial begin
    failures = 0;
    test_failures = 0;
    cycle = 0;
    source_on = 1'b0;
    reset = 1'b1;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "";
    end
    $display("parser bench, NUM_CHAN %0d, seed %0d%s", NUM_CHAN, seed, (fault == "") ? "" : {", fault ", fault});

    // Minimum EOP bursts at the mode A rate
    // Each stream that opens with a control word starts with an idle word, which
    // takes the failure of the first control word after reset.
    stream_clear();
    push_idle();
    push_control(1'b1, 1'b1, 4'd0, 0);
    for (int b = 0; b < 400; b++) begin
      push_random_data(9);
      push_control(1'b1, 1'b1, 4'b1000 | 4'(b % 8), (b + 1) % 4);
    end
    push_random_data(9);
    push_idle(4'b1000);
    stream_to_items();
    run_test("rate_min_eop", 1'b1, 100);

    // Same stream back to back, to measure the cycles a beat needs
    stream_clear();
    push_idle();
    push_control(1'b1, 1'b1, 4'd0, 0);
    for (int b = 0; b < 400; b++) begin
      push_random_data(9);
      push_control(1'b1, 1'b1, 4'b1000 | 4'(b % 8), (b + 1) % 4);
    end
    push_random_data(9);
    push_idle(4'b1000);
    stream_to_items();
    run_test("capacity", 1'b0, 100);
    check_capacity(8, 5);

    // Full bursts at the mode A rate
    stream_clear();
    push_idle();
    for (int b = 0; b < 200; b++) begin
      push_control(1'b1, b < 4, 4'd0, b % 4);
      push_random_data(32);
    end
    push_idle(4'b1000);
    stream_to_items();
    run_test("rate_full", 1'b1, 100);

    // Four cells out of one beat
    stream_clear();
    repeat (7) push_idle();
    push_control(1'b1, 1'b1, 4'd0, 1);
    push_random_data(9);
    push_control(1'b1, 1'b1, 4'b1000, 2);
    push_random_data(5);
    push_idle(4'b1101);
    stream_to_items();
    run_test("four_cells", 1'b0, 100);

    // Back-to-back control words and eight in one beat
    stream_clear();
    push_idle();
    push_control(1'b1, 1'b1, 4'd0, 0);
    push_control(1'b1, 1'b1, 4'd0, 1);
    push_control(1'b1, 1'b1, 4'b1000, 2);
    push_random_data(3);
    push_control(1'b1, 1'b0, 4'b1011, 2);
    push_control(1'b1, 1'b1, 4'd0, 3);
    push_random_data(1);
    push_control(1'b1, 1'b1, 4'b1001, 4);
    push_random_data(6);
    for (int n = 0; n < 8; n++) begin
      push_control(1'b1, 1'b1, 4'b1000, n);
    end
    for (int n = 0; n < 8; n++) begin
      push_idle(4'b1000);
    end
    for (int n = 0; n < 4; n++) begin
      push_control(1'b1, 1'b1, 4'b1111, n);
      push_random_data(1);
    end
    push_idle(4'b1010);
    stream_to_items();
    run_test("control_run", 1'b0, 100);

    // Every error of the table, after an idle word that takes the failure of
    // the first control word after reset
    stream_clear();
    push_idle();
    push_control(1'b1, 1'b1, 4'd0, 0);
    push_random_data(8);
    push_control(1'b1, 1'b1, 4'd0, 1);
    push_random_data(4);
    push_control(1'b1, 1'b1, 4'd0, 0);
    push_random_data(8);
    push_control(1'b1, 1'b0, 4'b1000, 1);
    push_random_data(5);
    push_control(1'b1, 1'b1, 4'b1000, NUM_CHAN + 3);
    push_random_data(7);
    push_control(1'b1, 1'b0, 4'd0, 5);
    push_random_data(8);
    push_idle();
    push_random_data(2);
    push_control(1'b1, 1'b1, 4'd0, 6);
    push_data({$urandom, $urandom}, 1'b1);
    push_random_data(7);
    push_control(1'b1, 1'b0, 4'd0, 6);
    push_random_data(3);
    push_control(1'b1, 1'b1, 4'b1100, 7);
    push_control(1'b1, 1'b1, 4'b1000, 8);
    push_random_data(6);
    push_control(1'b1, 1'b1, 4'b0001, 9);
    push_random_data(11);
    push_control(1'b1, 1'b1, 4'b0010, 10, 1'b1);
    push_random_data(4);
    push_control(1'b1, 1'b1, 4'b1000, 11);
    push_random_data(4);
    push_control(1'b1, 1'b1, 4'b1000, 12, 1'b0, 1'b1);
    push_random_data(4);
    push_control(1'b1, 1'b1, 4'b1000, 13);
    push_random_data(6);
    push_marker();
    push_random_data(5);
    push_control(1'b1, 1'b0, 4'b1000, 13);
    push_random_data(3);
    push_control(1'b1, 1'b1, 4'b1000, 14);
    push_random_data(2);
    push_idle(4'b0110);
    stream_to_items();
    run_test("error_table", 1'b0, 100);
    check_error_table();

    // Mark sweep across many open channels
    stream_clear();
    for (int c = 0; c < NUM_CHAN; c++) begin
      push_control(1'b1, 1'b1, 4'd0, c);
      push_random_data(8);
    end
    push_control(1'b1, 1'b1, 4'd0, 3, 1'b1);
    push_random_data(4);
    push_control(1'b1, 1'b1, 4'd0, 5);
    push_random_data(8);
    push_control(1'b1, 1'b1, 4'd0, 5);
    push_random_data(8);
    push_idle(4'b1000);
    stream_to_items();
    run_test("mark_sweep", 1'b0, 70);

    // Random traffic, one to four channels
    for (int run = 0; run < 8; run++) begin
      stream_clear();
      gen_random(300, 1 + run % 4, (run < 2) ? 0 : 25, (run < 4) ? 0 : 2);
      stream_to_items();
      run_test($sformatf("random_%0d", run), run % 2 == 0, (run % 3 == 0) ? 100 : 60);
    end

    if (failures == 0 && test_failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d tests, %0d protocol checks", test_failures, failures);
      $error("parser bench failed");
    end
    $finish;
  end

  // Fail when beats took more than the budget of cycles
  task automatic check_capacity(input int budget_cycles, input int budget_beats);
    int beats;
    int cycles;
    cycles = last_take - first_take;
    beats = dut_beats_taken - 1;
    $display("  capacity: %0d cycles for %0d beats, budget %0d for %0d", cycles, beats, budget_cycles, budget_beats);
    if (beats <= 0 || cycles * budget_beats > beats * budget_cycles) begin
      $display("  capacity: over budget");
      test_failures++;
    end
  endtask

  // Hand-derived outcome of the error-table stream
  task automatic check_error_table();
    int         bad;
    cell_list_t chan0;
    cell_list_t chan1;
    cell_list_t chan6;
    cell_list_t chan7;
    cell_list_t chan9;
    bad = 0;
    chan0 = channel_cells(1'b0, 0);
    chan1 = channel_cells(1'b0, 1);
    chan6 = channel_cells(1'b0, 6);
    chan7 = channel_cells(1'b0, 7);
    chan9 = channel_cells(1'b0, 9);
    // Two CRC24 faults, and the first control word after the reset and after
    // the rx reset marker
    if (model_crc_errors != 4) begin
      $display("  error_table: %0d control words failed, 4 expected", model_crc_errors);
      bad++;
    end
    if (model_pcs_errors != 1) begin
      $display("  error_table: %0d flagged data words, 1 expected", model_pcs_errors);
      bad++;
    end
    if (model_proto_errors != 8) begin
      $display("  error_table: %0d protocol errors, 8 expected", model_proto_errors);
      bad++;
    end
    if (chan1.size() != 1 || !chan1[0].eop || !chan1[0].err) begin
      $display("  error_table: channel 1 does not end with eop and err");
      bad++;
    end
    if (chan0.size() != 4 || !chan0[1].eop || !chan0[1].err || chan0[3].err) begin
      $display("  error_table: channel 0 packets are wrong");
      bad++;
    end
    if (chan6.size() != 3 || !chan6[2].err || chan6[2].bytes != 20) begin
      $display("  error_table: channel 6 does not end with err after 20 bytes");
      bad++;
    end
    if (chan7.size() != 0 || chan9.size() != 3 || !chan9[2].err) begin
      $display("  error_table: channels 7 and 9 are wrong");
      bad++;
    end
    if (bad != 0) begin
      test_failures++;
    end
  endtask

endmodule
