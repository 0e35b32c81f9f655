// Linked-list store unit testbench

`timescale 1ps / 1ps

module linked_list_tb;

  localparam int NUM_CHAN = 64;
  localparam int CW = $clog2(NUM_CHAN);
  localparam int PERIOD = 678;
  localparam int MAX_PACKETS = 2048;
  localparam int DRAIN_LIMIT = 20000;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #(PERIOD / 2) clk = !clk;

  // Device under test
  logic [1:0]                cut_valid;
  logic [1:0]                cut_mark;
  logic [1:0][CW-1:0]        cut_chan;
  logic [1:0]                cut_sop;
  logic [1:0]                cut_eop;
  logic [1:0]                cut_err;
  logic [1:0][5:0]           cut_bytes;
  logic [1:0][255:0]         cut_data;
  logic                      enq_ready;
  logic [9:0]                cfg_share;
  logic [10:0]               cfg_borrow;
  logic                      qm_valid;
  logic                      qm_ready;
  logic [511:0]              qm_data;
  logic [CW-1:0]             qm_chan;
  logic                      qm_sop;
  logic                      qm_eop;
  logic [5:0]                qm_bytes;
  logic                      qm_err;
  logic [NUM_CHAN-1:0][10:0] chan_count;
  logic [10:0]               pool_used;
  logic [1:0]                enq_evt_valid;
  logic [1:0][CW-1:0]        enq_evt_chan;
  logic [1:0]                evt_cells_in;
  logic [1:0]                evt_cells_drop;
  logic [1:0]                evt_cells_out;
  logic                      evt_packets_out;
  logic                      store_empty;

  linked_list #(
    .NUM_CHAN (NUM_CHAN)
  ) dut (
    .clk             (clk),
    .reset           (reset),
    .cut_valid       (cut_valid),
    .cut_mark        (cut_mark),
    .cut_chan        (cut_chan),
    .cut_sop         (cut_sop),
    .cut_eop         (cut_eop),
    .cut_err         (cut_err),
    .cut_bytes       (cut_bytes),
    .cut_data        (cut_data),
    .enq_ready       (enq_ready),
    .cfg_share       (cfg_share),
    .cfg_borrow      (cfg_borrow),
    .config_hold     (1'b0),
    .qm_valid        (qm_valid),
    .qm_ready        (qm_ready),
    .qm_data         (qm_data),
    .qm_chan         (qm_chan),
    .qm_sop          (qm_sop),
    .qm_eop          (qm_eop),
    .qm_bytes        (qm_bytes),
    .qm_err          (qm_err),
    .chan_count      (chan_count),
    .pool_used       (pool_used),
    .enq_evt_valid   (enq_evt_valid),
    .enq_evt_chan    (enq_evt_chan),
    .evt_cells_in    (evt_cells_in),
    .evt_cells_drop  (evt_cells_drop),
    .evt_cells_out   (evt_cells_out),
    .evt_packets_out (evt_packets_out),
    .store_empty     (store_empty)
  );

  // Test settings
  int offer_rate;
  int ready_pct;
  int packet_min;
  int packet_max;
  int mark_pct;
  int resop_pct;
  int err_pct;
  bit loss_allowed;
  bit generating;
  bit paced;
  int pace;
  int active[$];

  // Sent packets, per channel and packet number
  int sent_cells [NUM_CHAN][MAX_PACKETS];
  int last_bytes [NUM_CHAN][MAX_PACKETS];
  bit sent_err [NUM_CHAN][MAX_PACKETS];
  bit truncated [NUM_CHAN][MAX_PACKETS];
  int open_packet [NUM_CHAN];
  int planned_cells [NUM_CHAN];
  int next_packet [NUM_CHAN];

  // Delivery state
  int delivering [NUM_CHAN];
  int next_index [NUM_CHAN];
  int last_done [NUM_CHAN];

  // Totals
  int passed;
  int failed;
  int errors;
  int offered;
  int cells_in;
  int cells_dropped;
  int cells_out;
  int packets_out;
  int delivered;
  int cycle;
  int hits_merge_empty;
  int hits_merge_one;
  int hits_link_wait;
  int hits_read_wait;
  int hits_tail_bank;
  int hits_tail_bank_second;
  int hits_split_read;

  function automatic logic [63:0] word_of(input logic [31:0] tag, input int j);
    return {tag, tag ^ (32'(j + 1) * 32'h9E37_79B9)};
  endfunction

  function automatic logic [255:0] cell_data(input int chan, input int packet, input int index);
    logic [31:0]  tag;
    logic [255:0] data;
    tag = {8'(chan), 16'(packet), 8'(index)};
    for (int j = 0; j < 4; j++) begin
      data[64*j +: 64] = word_of(tag, j);
    end
    return data;
  endfunction

  function automatic bit chance(input int pct);
    return int'($urandom_range(99)) < pct;
  endfunction

  function automatic bit chance_per_mille(input int value);
    return int'($urandom_range(999)) < value;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic begin_packet(input int chan, input int cells);
    int packet;
    packet = next_packet[chan];
    next_packet[chan]++;
    if (packet >= MAX_PACKETS) begin
      $fatal(1, "packet table too small");
    end
    open_packet[chan] = packet;
    planned_cells[chan] = cells;
    sent_cells[chan][packet] = 0;
    truncated[chan][packet] = 1'b0;
    sent_err[chan][packet] = 1'b0;
  endtask

  // Make the next operation of a channel
  task automatic next_operation(input int chan, output logic mark, output logic sop,
                                output logic eop, output logic err, output logic [5:0] bytes,
                                output logic [255:0] data);
    int packet;
    int index;
    mark = 1'b0;
    if (open_packet[chan] >= 0 && sent_cells[chan][open_packet[chan]] > 0) begin
      if (chance(mark_pct)) begin
        truncated[chan][open_packet[chan]] = 1'b1;
        open_packet[chan] = -1;
        mark = 1'b1;
        sop = 1'b0;
        eop = 1'b0;
        err = 1'b0;
        bytes = 6'd0;
        data = '0;
        return;
      end
      if (chance(resop_pct)) begin
        truncated[chan][open_packet[chan]] = 1'b1;
        open_packet[chan] = -1;
      end
    end
    if (open_packet[chan] < 0) begin
      begin_packet(chan, int'($urandom_range(packet_max - packet_min)) + packet_min);
    end
    packet = open_packet[chan];
    index = sent_cells[chan][packet];
    sop = index == 0;
    eop = index == planned_cells[chan] - 1;
    err = eop && chance(err_pct);
    bytes = eop ? 6'(int'($urandom_range(31)) + 1) : 6'd32;
    data = cell_data(chan, packet, index);
    sent_cells[chan][packet] = index + 1;
    if (eop) begin
      last_bytes[chan][packet] = int'(bytes);
      sent_err[chan][packet] = err;
      open_packet[chan] = -1;
    end
  endtask

  task automatic clear_state();
    for (int c = 0; c < NUM_CHAN; c++) begin
      open_packet[c] = -1;
      next_packet[c] = 0;
      delivering[c] = -1;
      next_index[c] = 0;
      last_done[c] = -1;
    end
    offered = 0;
    cells_in = 0;
    cells_dropped = 0;
    cells_out = 0;
    packets_out = 0;
    delivered = 0;
  endtask

  // Driver: hold offered operations until enqueue is ready
  bit finishing;

  always @(posedge clk) begin
    if (reset) begin
      cut_valid <= '0;
    end else begin
      logic [1:0] taken;
      int wanted;
      taken = enq_ready ? cut_valid : 2'b00;
      for (int s = 0; s < 2; s++) begin
        if (taken[s] && !cut_mark[s]) begin
          offered++;
        end
      end
      if (cut_valid == '0 || enq_ready) begin
        wanted = 0;
        if (generating && paced) begin
          pace += offer_rate;
          wanted = (pace >= 2000) ? 2 : pace / 1000;
          pace -= wanted * 1000;
        end else if (generating) begin
          wanted = int'(chance_per_mille(offer_rate / 2)) + int'(chance_per_mille(offer_rate / 2));
        end else if (finishing) begin
          wanted = 2;
        end
        for (int s = 0; s < 2; s++) begin
          int chan;
          logic mark;
          logic sop;
          logic eop;
          logic err;
          logic [5:0] bytes;
          logic [255:0] data;
          chan = -1;
          if (s < wanted && generating) begin
            chan = active[$urandom_range(active.size() - 1)];
          end else if (s < wanted && finishing) begin
            for (int c = NUM_CHAN - 1; c >= 0; c--) begin
              if (open_packet[c] >= 0) begin
                chan = c;
              end
            end
          end
          if (chan >= 0) begin
            next_operation(chan, mark, sop, eop, err, bytes, data);
            cut_valid[s] <= 1'b1;
            cut_mark[s] <= mark;
            cut_chan[s] <= CW'(chan);
            cut_sop[s] <= sop;
            cut_eop[s] <= eop;
            cut_err[s] <= err;
            cut_bytes[s] <= bytes;
            cut_data[s] <= data;
          end else begin
            cut_valid[s] <= 1'b0;
          end
        end
      end
    end
  end

  // Queue-manager readiness
  always @(posedge clk) begin
    qm_ready <= chance(ready_pct);
  end

  // Check one cell of a transfer against the sent packets
  task automatic check_cell(input logic [255:0] data, input int position, input int cells);
    logic [31:0] tag;
    int chan;
    int packet;
    int index;
    bit ends;
    tag = data[63:32];
    chan = int'(tag[31:24]);
    packet = int'(tag[23:8]);
    index = int'(tag[7:0]);
    if (data != cell_data(chan, packet, index)) begin
      fail($sformatf("corrupt cell data on channel %0d", qm_chan));
      return;
    end
    if (chan != int'(qm_chan)) begin
      fail($sformatf("cell of channel %0d sent on channel %0d", chan, qm_chan));
      return;
    end
    if (delivering[chan] < 0) begin
      if (index != 0 || packet <= last_done[chan]
          || (!loss_allowed && packet != last_done[chan] + 1)) begin
        fail($sformatf("channel %0d: packet %0d cell %0d out of order (last packet %0d)",
                       chan, packet, index, last_done[chan]));
        return;
      end
      delivering[chan] = packet;
      next_index[chan] = 0;
    end
    if (packet != delivering[chan] || index != next_index[chan]) begin
      fail($sformatf("channel %0d: got packet %0d cell %0d, expected packet %0d cell %0d",
                     chan, packet, index, delivering[chan], next_index[chan]));
      return;
    end
    if (position == 0 && qm_sop != (index == 0)) begin
      fail($sformatf("channel %0d: qm_sop %0b on cell %0d", chan, qm_sop, index));
    end
    next_index[chan]++;
    delivered++;
    ends = open_packet[chan] != packet && !truncated[chan][packet]
        && index == sent_cells[chan][packet] - 1;
    if (position == cells - 1 && qm_eop) begin
      if (ends) begin
        if (qm_err != sent_err[chan][packet]) begin
          fail($sformatf("channel %0d: qm_err %0b on a packet sent with err %0b",
                         chan, qm_err, sent_err[chan][packet]));
        end
        if (qm_bytes != 6'((cells - 1) * 32 + last_bytes[chan][packet])) begin
          fail($sformatf("channel %0d: qm_bytes %0d", chan, qm_bytes));
        end
      end else begin
        if (!qm_err) begin
          fail($sformatf("channel %0d: shortened packet %0d without err", chan, packet));
        end
        if (!truncated[chan][packet] && !loss_allowed) begin
          fail($sformatf("channel %0d: packet %0d ended early", chan, packet));
        end
        if (qm_bytes != 6'(cells * 32)) begin
          fail($sformatf("channel %0d: qm_bytes %0d on a shortened packet", chan, qm_bytes));
        end
      end
      last_done[chan] = packet;
      delivering[chan] = -1;
    end else if (ends) begin
      fail($sformatf("channel %0d: last cell of packet %0d without eop", chan, packet));
    end
  endtask

  // Monitor: transfers, stability under backpressure, events and coverage
  logic                  held_valid;
  logic [511:0]          held_data;
  logic [CW+9:0]         held_fields;
  logic [1:0]            second_held;

  always @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      cycle++;
      if (held_valid && (!qm_valid || qm_data != held_data
                         || {qm_chan, qm_sop, qm_eop, qm_err, qm_bytes, 1'b0} != held_fields)) begin
        fail("transfer changed while stalled");
      end
      held_valid <= qm_valid && !qm_ready;
      held_data <= qm_data;
      held_fields <= {qm_chan, qm_sop, qm_eop, qm_err, qm_bytes, 1'b0};
      if (qm_valid && qm_ready) begin
        int cells;
        cells = (qm_bytes != 6'd0 && qm_bytes <= 6'd32) ? 1 : 2;
        if (qm_err && !qm_eop) begin
          fail("qm_err without qm_eop");
        end
        for (int i = 0; i < cells; i++) begin
          check_cell(qm_data[256*i +: 256], i, cells);
        end
      end
      cells_in += int'(evt_cells_in);
      cells_dropped += int'(evt_cells_drop);
      cells_out += int'(evt_cells_out);
      packets_out += int'(evt_packets_out);
      for (int s = 0; s < 2; s++) begin
        if ((dut.u_vfifo_manager.commit_select & dut.u_vfifo_manager.store_select[s]) != '0) begin
          int remaining;
          remaining = int'(dut.u_vfifo_manager.commit_count)
                    - (dut.u_vfifo_manager.commit_pair ? 2 : 1);
          if (remaining == 0) begin
            hits_merge_empty++;
          end else if (remaining == 1) begin
            hits_merge_one++;
          end
        end
      end
      if (dut.u_enqueue.link_conflict && dut.u_enqueue.second_wait) begin
        hits_link_wait++;
      end
      if (dut.u_dequeue.kept != 4'd0) begin
        hits_read_wait++;
      end

      // A cell written to its predecessor's bank, and whether it waited in the second slot
      // two cycles before
      if (dut.u_enqueue.link_valid[0]
          && dut.u_enqueue.link_addr[0][9:8] == dut.u_enqueue.data_addr[0][9:8]) begin
        hits_tail_bank++;
        if (second_held[1]) begin
          hits_tail_bank_second++;
        end
      end
      second_held <= {second_held[0], dut.u_enqueue.queue_valid[1] && dut.u_enqueue.second_wait
                                      && !dut.u_enqueue.first_wait};
      if (dut.u_dequeue.split_phase) begin
        hits_split_read++;
      end
    end
  end

  // Reset and configure
  task automatic start_test(input string name, input int share, input int borrow);
    $display("TEST %s", name);
    generating = 1'b0;
    paced = 1'b0;
    pace = 0;
    finishing = 1'b0;
    ready_pct = 0;
    cfg_share = 10'(share);
    cfg_borrow = 11'(borrow);
    reset = 1'b1;
    repeat (4) @(posedge clk);
    clear_state();
    reset = 1'b0;
    repeat (2) @(posedge clk);
  endtask

  // Close open packets and wait until the store is empty
  task automatic drain(input int ready);
    int waited;
    generating = 1'b0;
    mark_pct = 0;
    resop_pct = 0;
    finishing = 1'b1;
    ready_pct = ready;
    waited = 0;
    while (waited < DRAIN_LIMIT) begin
      bit open;
      open = 1'b0;
      for (int c = 0; c < NUM_CHAN; c++) begin
        open |= open_packet[c] >= 0;
      end
      if (!open) begin
        finishing = 1'b0;
      end
      if (!finishing && cut_valid == '0 && !qm_valid && store_empty
          && dut.u_enqueue.queue_valid == '0 && cells_out == cells_in
          && waited > 16) begin
        break;
      end
      @(posedge clk);
      waited++;
    end
    if (waited >= DRAIN_LIMIT) begin
      fail($sformatf("store did not drain: %0d cells in, %0d out", cells_in, cells_out));
    end
    repeat (4) @(posedge clk);
  endtask

  // Compare totals after a drain
  task automatic finish_test(input string name, input int errors_before);
    if (cells_in + cells_dropped != offered) begin
      fail($sformatf("%0d cells offered, %0d stored, %0d dropped", offered, cells_in,
                     cells_dropped));
    end
    if (cells_out != cells_in || delivered != cells_in) begin
      fail($sformatf("%0d cells stored, %0d counted out, %0d checked", cells_in, cells_out,
                     delivered));
    end
    if (!loss_allowed && cells_dropped != 0) begin
      fail($sformatf("%0d cells dropped", cells_dropped));
    end
    for (int c = 0; c < NUM_CHAN; c++) begin
      if (delivering[c] >= 0) begin
        fail($sformatf("channel %0d: packet %0d left open", c, delivering[c]));
      end
      if (!loss_allowed && last_done[c] != next_packet[c] - 1) begin
        fail($sformatf("channel %0d: %0d packets sent, %0d delivered", c, next_packet[c],
                       last_done[c] + 1));
      end
    end
    if (!store_empty || pool_used != 0) begin
      fail("store not empty after the drain");
    end
    if (free_cells() != 1024) begin
      fail($sformatf("%0d cells free after the drain", free_cells()));
    end
    $display("  %0d cells offered, %0d stored, %0d dropped, %0d sent in %0d packets",
             offered, cells_in, cells_dropped, cells_out, packets_out);
    if (errors == errors_before) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s", name);
      failed++;
    end
  endtask

  task automatic pick_channels(input int count);
    int chan;
    active.delete();
    while (active.size() < count) begin
      bit known;
      chan = int'($urandom_range(NUM_CHAN - 1));
      known = 1'b0;
      foreach (active[i]) begin
        known |= active[i] == chan;
      end
      if (!known) begin
        active.push_back(chan);
      end
    end
  endtask

  task automatic set_traffic(input int rate, input int ready, input int low, input int high,
                             input int marks, input int resops, input int errs);
    offer_rate = rate;
    ready_pct = ready;
    packet_min = low;
    packet_max = high;
    mark_pct = marks;
    resop_pct = resops;
    err_pct = errs;
  endtask

  // Offer two cells a cycle in bursts, with idle gaps between them
  task automatic burst(input int count, input int length, input int gap);
    for (int i = 0; i < count; i++) begin
      generating = 1'b1;
      repeat (length) @(posedge clk);
      generating = 1'b0;
      repeat (gap) @(posedge clk);
    end
  endtask

  // Random traffic on a few channels with random backpressure
  task automatic test_random();
    int errors_at_start;
    errors_at_start = errors;
    for (int round = 0; round < 4; round++) begin
      start_test($sformatf("random_%0d", round), 8, 120);
      loss_allowed = 1'b0;
      pick_channels(2 + 2 * round);
      set_traffic(80 * (2 + 2 * round), 60, 1, 12, 2, 2, 20);
      generating = 1'b1;
      repeat (3000) @(posedge clk);
      drain(60);
      finish_test($sformatf("random_%0d", round), errors_at_start);
      errors_at_start = errors;
    end
  endtask

  // A one-cell packet leaves while the next packet's first cell arrives
  task automatic test_meet_empty();
    int errors_at_start;
    errors_at_start = errors;
    start_test("meet_empty", 8, 120);
    loss_allowed = 1'b0;
    active.delete();
    active.push_back(5);
    set_traffic(0, 100, 1, 1, 0, 0, 30);
    repeat (8) @(posedge clk);
    for (int gap = 0; gap < 40; gap++) begin
      begin_packet(5, 1);
      finishing = 1'b1;
      while (open_packet[5] >= 0) begin
        @(posedge clk);
      end
      finishing = 1'b0;
      repeat (gap % 10) @(posedge clk);
    end
    drain(100);
    if (hits_merge_empty == 0) begin
      fail("enqueue never met a dequeue that emptied the channel");
    end
    $display("  merges into an emptied channel: %0d, into one cell: %0d", hits_merge_empty,
             hits_merge_one);
    finish_test("meet_empty", errors_at_start);
  endtask

  // Two channels whose tails share a link memory, in the same cycle
  task automatic test_link_meet();
    int errors_at_start;
    errors_at_start = errors;
    start_test("link_meet", 8, 120);
    loss_allowed = 1'b0;
    active.delete();
    active.push_back(3);
    active.push_back(40);
    set_traffic(2000, 100, 1, 6, 0, 0, 0);
    burst(24, 16, 80);
    drain(100);
    if (hits_link_wait == 0) begin
      fail("no second cell waited for a link memory");
    end
    $display("  second cells held for a shared link memory: %0d, link reads held: %0d",
             hits_link_wait, hits_read_wait);
    finish_test("link_meet", errors_at_start);
  endtask

  // Short packets back to back on one channel, always ready
  task automatic test_short_packets();
    int errors_at_start;
    errors_at_start = errors;
    start_test("short_packets", 8, 120);
    loss_allowed = 1'b0;
    active.delete();
    active.push_back(0);
    set_traffic(2000, 100, 1, 2, 0, 0, 10);
    burst(12, 16, 200);
    drain(100);
    finish_test("short_packets", errors_at_start);
  endtask

  // Admission drops with a small share
  task automatic test_drops();
    int errors_at_start;
    errors_at_start = errors;
    start_test("admission_drops", 2, 2);
    loss_allowed = 1'b1;
    pick_channels(4);
    set_traffic(1000, 20, 2, 10, 0, 0, 0);
    generating = 1'b1;
    repeat (2000) @(posedge clk);
    for (int c = 0; c < NUM_CHAN; c++) begin
      if (chan_count[c] > 11'd4) begin
        fail($sformatf("channel %0d holds %0d cells over its limit", c, chan_count[c]));
      end
    end
    drain(100);
    if (cells_dropped == 0) begin
      fail("no cell was dropped");
    end
    finish_test("admission_drops", errors_at_start);
  endtask

  // Fill all 1,024 cells, then empty the store
  function automatic int free_in_bank(input int bank);
    return $countones(dut.u_free_list.free_map[bank]) + int'(dut.u_free_list.held[bank]);
  endfunction

  function automatic int free_cells();
    return free_in_bank(0) + free_in_bank(1) + free_in_bank(2) + free_in_bank(3);
  endfunction

  task automatic send_all();
    bit open;
    int waited;
    finishing = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      open = 1'b0;
      for (int c = 0; c < NUM_CHAN; c++) begin
        open |= open_packet[c] >= 0;
      end
    end while (open && waited < 2000);
    finishing = 1'b0;
    if (open) begin
      fail("cells not taken");
    end
    repeat (8) @(posedge clk);
  endtask

  // Admission counts the cells that dequeue holds, so the room flags decide, not the counts
  function automatic bit has_room(input int chan);
    return dut.u_vfifo_manager.share_room[chan][0]
        || (dut.u_vfifo_manager.limit_room[chan][0] && pool_used < dut.u_vfifo_manager.pool_size);
  endfunction

  // A channel that can take one more cell now, below its share first, then from the pool
  function automatic int top_up_channel();
    if (free_cells() == 0) begin
      return -1;
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int c = 0; c < NUM_CHAN; c++) begin
        if (pass == 0 ? dut.u_vfifo_manager.share_room[c][0] : has_room(c)) begin
          return c;
        end
      end
    end
    return -1;
  endfunction

  // Bank of a channel's last cell, or -1 while the table holds none
  function automatic int tail_bank(input int chan);
    return chan_count[chan] == 11'd0 ? -1 : int'(dut.u_vfifo_manager.tail[chan][9:8]);
  endfunction

  task automatic test_fill();
    int errors_at_start;
    int total;
    errors_at_start = errors;
    start_test("fill_and_empty", 15, 120);
    loss_allowed = 1'b0;
    set_traffic(0, 0, 15, 15, 0, 0, 0);
    for (int c = 0; c < NUM_CHAN; c++) begin
      begin_packet(c, 15);
    end
    send_all();

    // Top up the channels whose transfers already left the store
    while (free_cells() != 0 && top_up_channel() >= 0) begin
      int dropped_before;
      dropped_before = cells_dropped;
      begin_packet(top_up_channel(), 1);
      send_all();
      if (cells_dropped != dropped_before) begin
        fail($sformatf("cell with room dropped while %0d cells are free", free_cells()));
        break;
      end
    end
    total = 0;
    for (int c = 0; c < NUM_CHAN; c++) begin
      total += int'(chan_count[c]);
    end
    $display("  free cells with the port stalled: %0d, cells counted in channels: %0d",
             free_cells(), total);
    if (free_cells() != 0) begin
      fail($sformatf("%0d cells still free", free_cells()));
    end
    drain(100);
    finish_test("fill_and_empty", errors_at_start);
  endtask

  // Store one cell on a channel and wait until the free list has settled
  task automatic store_one(input int chan, input int cells);
    begin_packet(chan, cells);
    send_all();
    repeat (4) @(posedge clk);
  endtask

  // Leave the last free cells in one bank with the port stalled, then send a cell to a
  // channel whose tail lies in that bank, and two cells in one cycle to another channel.
  // Every channel may borrow from the pool, so any channel can take the cells that empty
  // the other banks: one whose tail lies in the kept bank places its cell elsewhere.
  task automatic test_tail_bank();
    int errors_at_start;
    int kept;
    int chan;
    int stored_before;
    int free_kept;
    int tail_bank_before;
    int tail_bank_second_before;
    int split_read_before;
    errors_at_start = errors;
    tail_bank_before = hits_tail_bank;
    tail_bank_second_before = hits_tail_bank_second;
    split_read_before = hits_split_read;
    start_test("tail_bank", 8, 1000);
    loss_allowed = 1'b0;
    set_traffic(0, 0, 14, 14, 0, 0, 0);
    for (int c = 0; c < NUM_CHAN; c++) begin
      begin_packet(c, 14);
    end
    send_all();

    // Fill from any channel until a few cells are left
    chan = 0;
    while (free_cells() > 16) begin
      if (has_room(chan)) begin
        store_one(chan, 1);
      end
      chan = (chan + 1) % NUM_CHAN;
    end

    // Keep the bank with the most free cells and empty the others through channels whose
    // tails lie in the kept bank
    kept = 0;
    for (int b = 1; b < 4; b++) begin
      if (free_in_bank(b) > free_in_bank(kept)) begin
        kept = b;
      end
    end
    free_kept = free_in_bank(kept);
    while (free_cells() != free_in_bank(kept)) begin
      chan = -1;
      for (int c = NUM_CHAN - 1; c >= 0; c--) begin
        if (tail_bank(c) == kept && has_room(c)) begin
          chan = c;
        end
      end
      if (chan < 0) begin
        fail("no channel with its tail in the kept bank is left to empty the other banks");
        break;
      end
      store_one(chan, 1);
      if (free_in_bank(kept) != free_kept) begin
        fail($sformatf("a cell went to its tail's bank %0d while another bank had a free cell",
                       kept));
        break;
      end
    end
    $display("  free cells left in bank %0d only: %0d", kept, free_in_bank(kept));
    if (free_in_bank(kept) < 3) begin
      fail($sformatf("only %0d free cells left in the kept bank", free_in_bank(kept)));
    end

    // One cell whose free cells all lie in its tail's bank
    chan = -1;
    for (int c = NUM_CHAN - 1; c >= 0; c--) begin
      if (tail_bank(c) == kept && has_room(c)) begin
        chan = c;
      end
    end
    if (chan < 0) begin
      fail("no channel with its tail in the kept bank is left");
    end else begin
      stored_before = cells_in;
      store_one(chan, 1);
      if (cells_in != stored_before + 1 || tail_bank(chan) != kept) begin
        fail($sformatf("channel %0d: cell not stored in its tail's bank %0d", chan, kept));
      end
    end

    // Two cells of one cycle for a channel whose tail lies elsewhere: the second cell can
    // only follow the first into the kept bank
    chan = -1;
    for (int c = NUM_CHAN - 1; c >= 0; c--) begin
      if (tail_bank(c) != kept && tail_bank(c) >= 0 && has_room(c)) begin
        chan = c;
      end
    end
    if (chan < 0) begin
      fail("no channel with its tail outside the kept bank is left");
    end else begin
      stored_before = cells_in;
      store_one(chan, 2);
      if (cells_in != stored_before + 2 || tail_bank(chan) != kept) begin
        fail($sformatf("channel %0d: two cells not stored in bank %0d", chan, kept));
      end
    end
    $display("  cells in their tail's bank: %0d, after a wait in the second slot: %0d",
             hits_tail_bank - tail_bank_before, hits_tail_bank_second - tail_bank_second_before);
    if (hits_tail_bank - tail_bank_before < 2 || hits_tail_bank_second == tail_bank_second_before) begin
      fail("the second slot never met free cells in its tail's bank alone");
    end

    // Release the port: the pairs in one bank are read in two cycles
    drain(100);
    $display("  pairs read from one bank: %0d", hits_split_read - split_read_before);
    if (hits_split_read == split_read_before) begin
      fail("no pair was read from one bank");
    end
    finish_test("tail_bank", errors_at_start);
  endtask

  // Far more cells than the store holds on every channel but one, with the port stalled:
  // the shares and the pool add up to the whole store, so it fills, and every cell must
  // still be stored or dropped while the port stays stalled. The idle channel's share must
  // then still be free for it.
  task automatic test_stalled_overflow();
    int errors_at_start;
    int late;
    int stored_before;
    int dropped_before;
    errors_at_start = errors;
    start_test("stalled_overflow", 2, 100);
    loss_allowed = 1'b1;
    pick_channels(NUM_CHAN);
    late = active.pop_back();
    set_traffic(1000, 0, 4, 16, 0, 0, 0);
    generating = 1'b1;
    repeat (2500) @(posedge clk);
    generating = 1'b0;
    repeat (64) @(posedge clk);
    $display("  with the port stalled: %0d cells offered, %0d stored, %0d dropped, %0d free",
             offered, cells_in, cells_dropped, free_cells());
    if (cut_valid != '0 || dut.u_enqueue.queue_valid != '0) begin
      fail("cells wait in enqueue with the port stalled");
    end
    if (cells_in + cells_dropped != offered) begin
      fail($sformatf("%0d cells offered, %0d decided", offered, cells_in + cells_dropped));
    end
    if (offered < 2000 || cells_dropped < offered - 1024 - 8) begin
      fail($sformatf("%0d of %0d cells dropped", cells_dropped, offered));
    end

    // Send a one-cell packet on the idle channel, which is below its share
    stored_before = cells_in;
    dropped_before = cells_dropped;
    active.delete();
    active.push_back(late);
    set_traffic(1000, 0, 1, 1, 0, 0, 0);
    paced = 1'b1;
    pace = 0;
    generating = 1'b1;
    for (int waited = 0; waited < 200 && next_packet[late] == 0; waited++) begin
      @(posedge clk);
    end
    generating = 1'b0;
    paced = 1'b0;
    repeat (16) @(posedge clk);
    if (cells_in != stored_before + 1 || cells_dropped != dropped_before) begin
      fail($sformatf("channel %0d below its share: %0d cells stored, %0d dropped", late,
                     cells_in - stored_before, cells_dropped - dropped_before));
    end
    drain(100);
    finish_test("stalled_overflow", errors_at_start);
  endtask

  // Throughput with the queue manager always ready
  task automatic test_throughput(input string name, input int channels, input int rate,
                                 input bit saturate);
    int errors_at_start;
    int start_cells;
    int start_cycle;
    int figure;
    errors_at_start = errors;
    start_test(name, 8, 120);
    loss_allowed = saturate;
    active.delete();
    for (int c = 0; c < channels; c++) begin
      active.push_back(c * (NUM_CHAN / channels));
    end
    set_traffic(rate, 100, 8, 8, 0, 0, 0);
    paced = 1'b1;
    generating = 1'b1;
    repeat (1000) @(posedge clk);
    start_cells = cells_out;
    start_cycle = cycle;
    repeat (10000) @(posedge clk);
    figure = (cells_out - start_cells) * 1000 / (cycle - start_cycle);
    $display("  FIGURE cells_per_kcycle %0d (offered %0d per 1000 cycles on %0d channels)",
             figure, rate, channels);
    drain(100);
    if (!saturate && figure < rate * 99 / 100) begin
      fail($sformatf("%0d cells per 1000 cycles, below the %0d offered", figure, rate));
    end
    finish_test(name, errors_at_start);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("linked-list unit bench, NUM_CHAN %0d, seed %0d", NUM_CHAN, seed);
    errors = 0;
    passed = 0;
    failed = 0;
    cycle = 0;
    generating = 1'b0;
    finishing = 1'b0;
    ready_pct = 0;
    test_random();
    test_meet_empty();
    test_link_meet();
    test_short_packets();
    test_drops();
    test_fill();
    test_tail_bank();
    test_stalled_overflow();
    test_throughput("throughput_two_cells", 16, 2000, 1'b1);
    test_throughput("throughput_mode_a", 64, 1010, 1'b0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "linked-list unit bench failed");
    end
    $finish;
  end

endmodule
