// Cell dequeue

module dequeue #(
  parameter int NUM_CHAN = 64,
  localparam int CW = $clog2(NUM_CHAN)
) (
  input  logic                 clk,
  input  logic                 reset,

  // channel table
  input  logic [NUM_CHAN-1:0]  chan_ready,
  output logic                 commit_valid,
  output logic [CW-1:0]        commit_chan,
  output logic [NUM_CHAN-1:0]  commit_select,
  input  logic                 commit_pair,
  input  logic [9:0]           commit_head,
  input  logic [9:0]           commit_second,
  input  logic [8:0]           commit_head_flags,
  input  logic [8:0]           commit_second_flags,
  input  logic                 commit_refill_valid,
  input  logic                 commit_refill_position,
  input  logic                 commit_refill_follow,
  input  logic [9:0]           commit_refill_addr,
  output logic [1:0]           refill_valid,
  output logic [1:0][CW-1:0]   refill_chan,
  output logic [1:0]           refill_position,
  output logic [1:0][8:0]      refill_flags,
  output logic [1:0][9:0]      refill_next,

  // free list
  output logic [1:0]           release_valid,
  output logic [1:0][9:0]      release_addr,
  output logic [NUM_CHAN-1:0]  release_one,
  output logic [NUM_CHAN-1:0]  release_two,
  output logic                 dequeue_idle,

  // banks
  output logic [3:0]           bank_read_next,
  output logic [3:0]           bank_read_valid,
  output logic [3:0][7:0]      bank_read_index,
  input  logic [3:0][255:0]    bank_read_data,

  // link memories
  output logic [3:0]           link_read_valid,
  output logic [3:0][7:0]      link_read_index,
  input  logic [3:0]           link_write_busy,
  input  logic [3:0][31:0]     link_read_data,

  // queue manager
  output logic                 qm_valid,
  input  logic                 qm_ready,
  output logic [511:0]         qm_data,
  output logic [CW-1:0]        qm_chan,
  output logic                 qm_sop,
  output logic                 qm_eop,
  output logic [5:0]           qm_bytes,
  output logic                 qm_err,

  // events
  output logic [1:0]           evt_cells_out,
  output logic                 evt_packets_out
);

  // Flags are {sop, eop, err, bytes[5:0]}
  localparam int SOP = 8;
  localparam int EOP = 7;
  localparam int ERR = 6;
  localparam int RECORDS = 12;
  localparam int RW = $clog2(RECORDS);
  localparam int BUNDLES = 3;
  localparam int OUTPUTS = 4;

  typedef struct packed {
    logic [CW-1:0] chan;
    logic          pair;
    logic          split;
    logic [9:0]    head;
    logic [9:0]    second;
    logic          sop;
    logic          eop;
    logic          err;
    logic [5:0]    bytes;
  } bundle_t;

  typedef struct packed {
    logic [511:0]  data;
    logic [CW-1:0] chan;
    logic          pair;
    logic          sop;
    logic          eop;
    logic          err;
    logic [5:0]    bytes;
  } transfer_t;

  // Lowest set bit of a channel vector
  function automatic logic [CW-1:0] first_channel(input logic [NUM_CHAN-1:0] bits);
    logic [CW-1:0] index;
    index = '0;
    for (int i = NUM_CHAN - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = CW'(i);
      end
    end
    return index;
  endfunction

  // Round robin over ready channels that are not in flight
  logic [NUM_CHAN-1:0] in_flight;
  logic [NUM_CHAN-1:0] eligible;
  logic [NUM_CHAN-1:0] after_last;
  logic [NUM_CHAN-1:0] upper;
  logic [CW-1:0]       picked;
  logic                pick;
  logic                pick_room;
  logic [BUNDLES-1:0]  bundle_valid;
  logic [RECORDS-1:0]  record_valid;
  logic [RW:0]         free_records;

  always_comb begin
    eligible = chan_ready & ~in_flight;
    upper = eligible & after_last;
    picked = (upper != '0) ? first_channel(upper) : first_channel(eligible);
    free_records = '0;
    for (int r = 0; r < RECORDS; r++) begin
      free_records = free_records + (RW + 1)'(!record_valid[r]);
    end

    // Keep room for the commit in flight and for this pick
    pick_room = 32'(bundle_valid[0]) + 32'(bundle_valid[1]) + 32'(bundle_valid[2])
              + 32'(commit_valid) < BUNDLES && free_records >= (RW + 1)'(2);
    pick = pick_room && eligible != '0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_valid <= 1'b0;
      commit_chan <= CW'(NUM_CHAN - 1);
      commit_select <= '0;
      after_last <= '1;
    end else begin
      commit_valid <= pick;
      commit_select <= pick ? NUM_CHAN'(1) << picked : '0;
      if (pick) begin
        commit_chan <= picked;

        // Start the next search after the channel picked now
        for (int c = 0; c < NUM_CHAN; c++) begin
          after_last[c] <= CW'(c) > picked;
        end
      end
    end
  end

  // Form the transfer of the committed channel
  bundle_t committed;

  always_comb begin
    committed.chan = commit_chan;
    committed.pair = commit_pair;
    committed.split = commit_pair && commit_head[9:8] == commit_second[9:8];
    committed.head = commit_head;
    committed.second = commit_second;
    committed.sop = commit_head_flags[SOP];
    if (commit_pair) begin
      committed.eop = commit_second_flags[EOP];
      committed.err = commit_second_flags[ERR];
      committed.bytes = 6'd32 + commit_second_flags[5:0];
    end else begin
      committed.eop = commit_head_flags[EOP];
      committed.err = commit_head_flags[ERR];
      committed.bytes = commit_head_flags[5:0];
    end
  end

  // Transfers waiting for their bank reads. A pair in one bank is issued twice, the head
  // read first and the second cell's read in the next cycle, and leaves on the second.
  bundle_t [BUNDLES-1:0] bundle;
  logic [2:0]            credits;
  logic                  issue;
  logic                  split_phase;
  logic                  advance;
  logic [1:0]            bundle_count;
  logic [1:0]            bundle_left;
  logic                  pop;

  always_comb begin
    bundle_count = 2'(bundle_valid[0]) + 2'(bundle_valid[1]) + 2'(bundle_valid[2]);
    issue = bundle_valid[0] && credits != 3'd0;
    advance = issue && !(bundle[0].split && !split_phase);
    bundle_left = bundle_count - 2'(advance);
    bank_read_next = '0;
    if (issue) begin
      bank_read_next[bundle[0].head[9:8]] = 1'b1;
      if (bundle[0].pair) begin
        bank_read_next[bundle[0].second[9:8]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bundle_valid <= '0;
    end else begin
      for (int i = 0; i < BUNDLES; i++) begin
        bundle_valid[i] <= 2'(i) < bundle_left || (2'(i) == bundle_left && commit_valid);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUNDLES; i++) begin
      if (2'(i) < bundle_left) begin
        bundle[i] <= bundle[i + 32'(advance)];
      end else if (2'(i) == bundle_left) begin
        bundle[i] <= committed;
      end
    end
  end

  // Bank read, then data capture a cycle after the macro samples. A split pair's head
  // is captured in the cycle that its bank reads the second cell (split_second).
  logic    read_valid;
  logic    read_last;
  logic    split_second;
  bundle_t read_bundle;
  logic    capture_valid;
  logic    capture_direct;
  bundle_t capture_bundle;

  always_ff @(posedge clk) begin
    if (reset) begin
      split_phase <= 1'b0;
      read_valid <= 1'b0;
      read_last <= 1'b0;
      split_second <= 1'b0;
      capture_valid <= 1'b0;
      capture_direct <= 1'b0;
      release_one <= '0;
      release_two <= '0;
    end else begin
      split_phase <= issue && !advance;
      read_valid <= issue;
      read_last <= advance;
      split_second <= split_phase;
      capture_valid <= read_last;
      capture_direct <= read_last && !read_bundle.split;
      release_one <= (advance && !bundle[0].pair) ? NUM_CHAN'(1) << bundle[0].chan : '0;
      release_two <= (advance && bundle[0].pair) ? NUM_CHAN'(1) << bundle[0].chan : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_bundle <= bundle[0];
    end
    if (read_valid) begin
      capture_bundle <= read_bundle;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read_valid[b] = read_valid
                        && (read_bundle.head[9:8] == 2'(b)
                            || (read_bundle.pair && read_bundle.second[9:8] == 2'(b)));
      bank_read_index[b] = (read_bundle.head[9:8] == 2'(b) && !split_second)
                         ? read_bundle.head[7:0] : read_bundle.second[7:0];
    end
  end

  // Return cells once the banks have sampled their last reads
  assign release_valid = {read_last && read_bundle.pair, read_last};
  assign release_addr = {read_bundle.second, read_bundle.head};

  // Output queue: two port slots that take turns on the port, then a ring of two behind
  // them. Slots are loaded only while their own valid bit is clear, so qm_ready drives the
  // slot valid bits, the turn and the credits, and never the wide data enables. A split
  // pair is assembled in the ring entry at the write pointer and never bypasses the ring.
  localparam int RING = OUTPUTS - 2;

  transfer_t [1:0]       slot;
  logic [1:0]            slot_valid;
  logic                  turn;
  logic                  target;
  transfer_t [RING-1:0]  ring;
  logic                  ring_read;
  logic                  ring_write;
  logic [1:0]            ring_count;
  transfer_t             captured;
  transfer_t             candidate;
  logic                  from_ring;
  logic                  load;
  logic                  bypass;

  always_comb begin
    captured.data = {bank_read_data[capture_bundle.second[9:8]],
                     bank_read_data[capture_bundle.head[9:8]]};
    captured.chan = capture_bundle.chan;
    captured.pair = capture_bundle.pair;
    captured.sop = capture_bundle.sop;
    captured.eop = capture_bundle.eop;
    captured.err = capture_bundle.err;
    captured.bytes = capture_bundle.bytes;

    // The slot behind the one on the port takes the next transfer
    from_ring = ring_count != 2'd0;
    candidate = from_ring ? ring[ring_read] : captured;
    target = slot_valid[turn] ? !turn : turn;
    load = !slot_valid[target] && (from_ring || capture_direct);
    bypass = load && !from_ring;
    pop = slot_valid[turn] && qm_ready;
  end

  // Every capture is written to the ring; one that goes straight to a slot is not kept
  always_ff @(posedge clk) begin
    if (split_second || (capture_valid && !capture_bundle.split)) begin
      ring[ring_write].data[255:0] <= captured.data[255:0];
    end
    if (capture_valid) begin
      ring[ring_write].data[511:256] <= captured.data[511:256];
      ring[ring_write].chan <= captured.chan;
      ring[ring_write].pair <= captured.pair;
      ring[ring_write].sop <= captured.sop;
      ring[ring_write].eop <= captured.eop;
      ring[ring_write].err <= captured.err;
      ring[ring_write].bytes <= captured.bytes;
    end
    for (int i = 0; i < 2; i++) begin
      if (load && target == 1'(i)) begin
        slot[i].data <= candidate.data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      turn <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        slot[i].chan <= '0;
        slot[i].pair <= 1'b0;
        slot[i].sop <= 1'b0;
        slot[i].eop <= 1'b0;
        slot[i].err <= 1'b0;
        slot[i].bytes <= '0;
      end
      ring_read <= 1'b0;
      ring_write <= 1'b0;
      ring_count <= '0;
      credits <= 3'(OUTPUTS);
    end else begin
      credits <= credits - 3'(advance) + 3'(pop);
      for (int i = 0; i < 2; i++) begin
        if (load && target == 1'(i)) begin
          slot_valid[i] <= 1'b1;
          slot[i].chan <= candidate.chan;
          slot[i].pair <= candidate.pair;
          slot[i].sop <= candidate.sop;
          slot[i].eop <= candidate.eop;
          slot[i].err <= candidate.err;
          slot[i].bytes <= candidate.bytes;
        end else if (pop && turn == 1'(i)) begin
          slot_valid[i] <= 1'b0;
        end
      end
      if (pop) begin
        turn <= !turn;
      end
      if (load && from_ring) begin
        ring_read <= !ring_read;
      end
      if (capture_valid && !bypass) begin
        ring_write <= !ring_write;
      end
      ring_count <= ring_count + 2'(capture_valid && !bypass) - 2'(load && from_ring);
    end
  end

  assign dequeue_idle = !commit_valid && bundle_valid == '0 && !read_valid && !capture_valid
                     && ring_count == 2'd0 && slot_valid == '0;

  assign qm_valid = slot_valid[turn];
  assign qm_data = slot[turn].data;
  assign qm_chan = slot[turn].chan;
  assign qm_sop = slot[turn].sop;
  assign qm_eop = slot[turn].eop;
  assign qm_bytes = slot[turn].bytes;
  assign qm_err = slot[turn].err;

  always_ff @(posedge clk) begin
    if (reset) begin
      evt_cells_out <= '0;
      evt_packets_out <= 1'b0;
    end else begin
      evt_cells_out <= pop ? (slot[turn].pair ? 2'd2 : 2'd1) : 2'd0;
      evt_packets_out <= pop && slot[turn].eop;
    end
  end

  // Refill records: link reads that bring the next cells of a channel into the table
  logic [RECORDS-1:0]          record_pending;
  logic [RECORDS-1:0][CW-1:0]  record_chan;
  logic [RECORDS-1:0][3:0]     record_memory;
  logic [RECORDS-1:0][7:0]     record_index;
  logic [RECORDS-1:0]          record_position;
  logic [RECORDS-1:0]          record_follow;
  logic [RW-1:0]               record_free;

  always_comb begin
    record_free = '0;
    for (int r = RECORDS - 1; r >= 0; r--) begin
      if (!record_valid[r]) begin
        record_free = RW'(r);
      end
    end
  end

  // Age of the records. Bit pair_index(r, s) of record_order, for r < s, is set while
  // record r was taken before record s. A record keeps its age for its second read.
  localparam int PAIRS = RECORDS * (RECORDS - 1) / 2;

  function automatic int pair_index(input int low, input int high);
    return low * (2 * RECORDS - low - 1) / 2 + high - low - 1;
  endfunction

  logic [PAIRS-1:0]                record_order;
  logic [RECORDS-1:0][RECORDS-1:0] older;

  always_comb begin
    for (int s = 0; s < RECORDS; s++) begin
      for (int r = 0; r < RECORDS; r++) begin
        if (s < r) begin
          older[s][r] = record_order[pair_index(s, r)];
        end else if (s > r) begin
          older[s][r] = !record_order[pair_index(r, s)];
        end else begin
          older[s][r] = 1'b0;
        end
      end
    end
  end

  // Make the record taken now younger than every other
  always_ff @(posedge clk) begin
    if (commit_valid && commit_refill_valid) begin
      for (int r = 0; r < RECORDS; r++) begin
        for (int s = r + 1; s < RECORDS; s++) begin
          if (record_free == RW'(s)) begin
            record_order[pair_index(r, s)] <= 1'b1;
          end else if (record_free == RW'(r)) begin
            record_order[pair_index(r, s)] <= 1'b0;
          end
        end
      end
    end
  end

  // Link read registers; a write to the same memory takes the cycle
  logic [3:0]          serviced;
  logic [3:0]          kept;
  logic [RECORDS-1:0][3:0] older_waiting;
  logic [3:0]          wanted;
  logic [3:0][RECORDS-1:0] wanted_mask;
  logic [3:0][RW-1:0]  wanted_record;
  logic [3:0][7:0]     wanted_index;
  logic [3:0][3:0]     wanted_behind;
  logic [RECORDS-1:0]  launch;
  logic [3:0]          start;
  logic [3:0][RW-1:0]  read_record;
  logic [3:0]          service_valid;
  logic [3:0][RW-1:0]  service_record;
  logic [3:0]          entry_valid;
  logic [3:0][RW-1:0]  entry_record;
  logic [3:0][18:0]    entry_data;

  always_comb begin
    serviced = link_read_valid & ~link_write_busy;
    kept = link_read_valid & link_write_busy;

    // Memories that hold a pending read of an older record, for each record
    for (int r = 0; r < RECORDS; r++) begin
      for (int m = 0; m < 4; m++) begin
        older_waiting[r][m] = 1'b0;
        for (int s = 0; s < RECORDS; s++) begin
          older_waiting[r][m] = older_waiting[r][m]
                             || (record_valid[s] && record_pending[s] && record_memory[s][m] && older[s][r]);
        end
      end
    end

    // Oldest record with a pending read in each link memory, one-hot and as a number, and
    // the other memories that hold an older one
    for (int m = 0; m < 4; m++) begin
      wanted_record[m] = '0;
      wanted_index[m] = '0;
      wanted_behind[m] = '0;
      for (int r = 0; r < RECORDS; r++) begin
        wanted_mask[m][r] = record_valid[r] && record_pending[r] && record_memory[r][m] && !older_waiting[r][m];
        if (wanted_mask[m][r]) begin
          wanted_record[m] = wanted_record[m] | RW'(r);
          wanted_index[m] = wanted_index[m] | record_index[r];
          wanted_behind[m] = wanted_behind[m] | older_waiting[r];
        end
      end
      wanted[m] = wanted_mask[m] != '0;
    end

    // At most two reads in flight, so at most two entries return a cycle. A memory starts
    // the read of its oldest record when, of the other memories, at most one holds an older
    // record's read or a held read. The two oldest records in memories without a held read
    // thus go first. The held reads arrive late, so they only join that count.
    for (int m = 0; m < 4; m++) begin
      logic [3:0] ahead;
      ahead = wanted_behind[m] | kept;
      start[m] = wanted[m] && !kept[m] && (ahead & (ahead - 4'd1)) == 4'd0;
    end

    // Decide the same for each record, so that clearing its request does not wait for the
    // memory's start
    for (int r = 0; r < RECORDS; r++) begin
      logic [3:0] ahead;
      ahead = older_waiting[r] | kept;
      launch[r] = record_valid[r] && record_pending[r] && (record_memory[r] & ahead) == 4'd0
               && (ahead & (ahead - 4'd1)) == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      link_read_valid <= '0;
      service_valid <= '0;
      entry_valid <= '0;
    end else begin
      link_read_valid <= kept | start;
      service_valid <= serviced;
      entry_valid <= service_valid;
    end
  end

  // Load the oldest record of every memory whose read is not held. The registers count only
  // when the read starts, so the late start stays off their enables.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (!kept[m]) begin
        link_read_index[m] <= wanted_index[m];
        read_record[m] <= wanted_record[m];
      end
      service_record[m] <= read_record[m];
      entry_record[m] <= service_record[m];
      if (service_valid[m]) begin
        entry_data[m] <= link_read_data[m][18:0];
      end
    end
  end

  // Hand returned entries to the table, at most two a cycle
  logic [1:0][RW-1:0] refill_record;

  always_comb begin
    int lane;
    lane = 0;
    refill_valid = '0;
    refill_record = '0;
    refill_flags = '0;
    refill_next = '0;
    for (int m = 0; m < 4; m++) begin
      if (entry_valid[m] && lane < 2) begin
        refill_valid[lane] = 1'b1;
        refill_record[lane] = entry_record[m];
        refill_flags[lane] = entry_data[m][18:10];
        refill_next[lane] = entry_data[m][9:0];
        lane = lane + 1;
      end
    end
    for (int p = 0; p < 2; p++) begin
      refill_chan[p] = record_chan[refill_record[p]];
      refill_position[p] = record_position[refill_record[p]];
    end
  end

  logic          settled;
  logic [CW-1:0] settled_chan;

  always_ff @(posedge clk) begin
    if (reset) begin
      settled <= 1'b0;
    end else begin
      settled <= commit_valid && !commit_refill_valid;
    end
    settled_chan <= commit_chan;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= '0;
      record_pending <= '0;
      in_flight <= '0;
    end else begin
      for (int r = 0; r < RECORDS; r++) begin
        if (launch[r]) begin
          record_pending[r] <= 1'b0;
        end
      end

      // Follow to the next entry, or release the channel
      for (int p = 0; p < 2; p++) begin
        if (refill_valid[p]) begin
          if (record_follow[refill_record[p]]) begin
            record_pending[refill_record[p]] <= 1'b1;
            record_follow[refill_record[p]] <= 1'b0;
            record_position[refill_record[p]] <= 1'b1;
            record_memory[refill_record[p]] <= 4'(1) << refill_next[p][9:8];
            record_index[refill_record[p]] <= refill_next[p][7:0];
          end else begin
            record_valid[refill_record[p]] <= 1'b0;
            in_flight[refill_chan[p]] <= 1'b0;
          end
        end
      end

      if (commit_valid && commit_refill_valid) begin
        record_valid[record_free] <= 1'b1;
        record_pending[record_free] <= 1'b1;
        record_chan[record_free] <= commit_chan;
        record_memory[record_free] <= 4'(1) << commit_refill_addr[9:8];
        record_index[record_free] <= commit_refill_addr[7:0];
        record_position[record_free] <= commit_refill_position;
        record_follow[record_free] <= commit_refill_follow;
      end

      // Release a channel that needs no refill a cycle after its commit, off the table read
      if (settled) begin
        in_flight[settled_chan] <= 1'b0;
      end

      if (pick) begin
        in_flight[picked] <= 1'b1;
      end
    end
  end

  // Invariants
  output_room : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    capture_valid && !bypass |-> ring_count < 2'(RING) || (load && from_ring));

  bundle_room : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    commit_valid |-> bundle_left < 2'(BUNDLES));

  record_room : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    commit_valid && commit_refill_valid |-> !record_valid[record_free]);

  pair_in_two_banks : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    issue && bundle[0].pair && !bundle[0].split |-> bundle[0].head[9:8] != bundle[0].second[9:8]);

  split_read_follows : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    split_phase |-> issue && advance && bundle[0].split);

  split_head_room : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    split_second |-> ring_count < 2'(RING) || (load && from_ring));

  two_entries_returned : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    32'(entry_valid[0]) + 32'(entry_valid[1]) + 32'(entry_valid[2]) + 32'(entry_valid[3]) <= 2);

  launch_matches_start : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $countones(launch) == $countones(start));

  for (genvar r = 0; r < RECORDS; r++) begin : record_checks
    launch_in_started_memory : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      launch[r] |-> (start & record_memory[r]) != 4'd0);
  end

  stable_while_stalled : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    qm_valid && !qm_ready |=> qm_valid && $stable(qm_data) && $stable(qm_chan)
      && $stable(qm_sop) && $stable(qm_eop) && $stable(qm_bytes) && $stable(qm_err));

endmodule
