// Cell enqueue

module enqueue #(
  parameter int NUM_CHAN = 64,
  localparam int CW = $clog2(NUM_CHAN)
) (
  input  logic                 clk,
  input  logic                 reset,

  // operations from the cutter
  input  logic [1:0]           cut_valid,
  input  logic [1:0]           cut_mark,
  input  logic [1:0][CW-1:0]   cut_chan,
  input  logic [1:0]           cut_sop,
  input  logic [1:0]           cut_eop,
  input  logic [1:0]           cut_err,
  input  logic [1:0][5:0]      cut_bytes,
  input  logic [1:0][255:0]    cut_data,
  output logic                 enq_ready,
  input  logic                 config_hold,

  // channel table
  output logic [1:0][NUM_CHAN-1:0] enq_select,
  output logic [1:0][CW-1:0]   update_chan,
  output logic [1:0][NUM_CHAN-1:0] update_select,
  output logic [1:0][NUM_CHAN-1:0] store_select,
  input  logic [1:0]           enq_has_tail,
  input  logic [1:0][9:0]      enq_tail,
  input  logic [1:0][8:0]      enq_tail_flags,
  input  logic [1:0][3:0]      enq_share_room,
  input  logic [1:0][3:0]      enq_limit_room,
  output logic [1:0]           update_store,
  output logic [1:0][9:0]      update_addr,
  output logic [1:0][8:0]      update_tail_flags,
  output logic [1:0][8:0]      update_prev_flags,
  input  logic [5:0]           pool_room,

  // free list
  input  logic [3:0]           prefetch_valid,
  input  logic [3:0][7:0]      prefetch_index,
  output logic [3:0]           alloc_take,
  input  logic [3:0]           bank_stocked,

  // banks that dequeue reads in the next memory cycle
  input  logic [3:0]           bank_read_next,

  // memory writes, from registers
  output logic [3:0]           bank_write_valid,
  output logic [3:0][7:0]      bank_write_index,
  output logic [3:0][255:0]    bank_write_data,
  output logic [3:0]           link_write_valid,
  output logic [3:0][7:0]      link_write_index,
  output logic [3:0][31:0]     link_write_data,

  // events
  output logic [1:0]           enq_evt_valid,
  output logic [1:0][CW-1:0]   enq_evt_chan,
  output logic [1:0]           evt_cells_in,
  output logic [1:0]           evt_cells_drop,
  output logic                 enqueue_idle
);

  // Flags are {sop, eop, err, bytes[5:0]}
  localparam int EOP = 7;
  localparam logic [8:0] CLOSE = 9'b0_1100_0000;
  localparam int DEPTH = 4;

  typedef struct packed {
    logic          mark;
    logic [CW-1:0] chan;
    logic          sop;
    logic          eop;
    logic          err;
    logic [5:0]    bytes;
  } operation_t;

  // Input queue; cell data waits in a ring of its own, so that only the narrow
  // fields shift on the late store decisions
  operation_t [DEPTH-1:0] queue;
  logic [DEPTH-1:0][NUM_CHAN-1:0] queue_select;
  logic [DEPTH-1:0][255:0] ring;
  logic [1:0]             ring_read;
  logic [1:0]             ring_write;
  logic [DEPTH-1:0]       queue_valid;
  operation_t [1:0]       incoming;
  logic [1:0][NUM_CHAN-1:0] incoming_select;
  logic [1:0]             incoming_valid;
  logic [1:0]             done;
  logic [2:0]             occupancy;

  for (genvar i = 0; i < 2; i++) begin : g_incoming
    assign incoming[i] = '{mark: cut_mark[i], chan: cut_chan[i], sop: cut_sop[i],
                           eop: cut_eop[i], err: cut_err[i], bytes: cut_bytes[i]};
    assign incoming_select[i] = NUM_CHAN'(1) << cut_chan[i];
    assign incoming_valid[i] = enq_ready && cut_valid[i];
  end

  // Next queue for each number of finished entries, so that the late decision picks one
  operation_t [2:0][DEPTH-1:0] shifted;
  logic [2:0][DEPTH-1:0][NUM_CHAN-1:0] shifted_select;
  logic [2:0][DEPTH-1:0]       shifted_valid;
  logic [1:0]                  finished;
  logic [2:0]                  ready_after;

  always_comb begin
    occupancy = '0;
    for (int i = 0; i < DEPTH; i++) begin
      occupancy = occupancy + 3'(queue_valid[i]);
    end
    for (int pops = 0; pops < 3; pops++) begin
      logic [2:0] left;
      left = (occupancy >= 3'(pops)) ? occupancy - 3'(pops) : 3'd0;
      for (int i = 0; i < DEPTH; i++) begin
        if (3'(i) < left) begin
          shifted_valid[pops][i] = 1'b1;
          shifted[pops][i] = queue[(i + pops) % DEPTH];
          shifted_select[pops][i] = queue_select[(i + pops) % DEPTH];
        end else if (3'(i) == left && incoming_valid[0]) begin
          shifted_valid[pops][i] = 1'b1;
          shifted[pops][i] = incoming[0];
          shifted_select[pops][i] = incoming_select[0];
        end else if (3'(i) == left + 3'd1 && incoming_valid[1]) begin
          shifted_valid[pops][i] = 1'b1;
          shifted[pops][i] = incoming[1];
          shifted_select[pops][i] = incoming_select[1];
        end else begin
          shifted_valid[pops][i] = 1'b0;
          shifted[pops][i] = incoming[1];
          shifted_select[pops][i] = incoming_select[1];
        end
      end
    end
    finished = 2'(done[0]) + 2'(done[1]);

    // Take nothing from the cutter while a configuration is applied. The hold is
    // applied ahead of the late pick by the finished entries.
    for (int pops = 0; pops < 3; pops++) begin
      ready_after[pops] = !config_hold
                       && occupancy + 3'(incoming_valid[0]) + 3'(incoming_valid[1]) <= 3'(DEPTH - 2 + pops);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= '0;
      enq_ready <= 1'b0;
    end else begin
      queue_valid <= shifted_valid[finished];
      enq_ready <= ready_after[finished];
    end
  end

  always_ff @(posedge clk) begin
    queue <= shifted[finished];
    queue_select <= shifted_select[finished];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_read <= '0;
      ring_write <= '0;
    end else begin
      ring_read <= ring_read + 2'(done[0]) + 2'(done[1]);
      ring_write <= ring_write + 2'(incoming_valid[0]) + 2'(incoming_valid[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (incoming_valid[0]) begin
      ring[ring_write] <= cut_data[0];
    end
    if (incoming_valid[1]) begin
      ring[ring_write + 2'd1] <= cut_data[1];
    end
  end

  // Per-channel drop state, set until the next SOP
  logic [NUM_CHAN-1:0] discard;

  // Slot fields
  operation_t first;
  operation_t second;
  logic       first_cell;
  logic       second_cell;
  logic       same_channel;
  logic [8:0] first_flags;
  logic [8:0] second_flags;
  logic [1:0][CW-1:0] enq_chan;
  logic       first_discarded;
  logic       second_discarded;

  // The table is read through one-hot channel selects, kept beside the queue, to avoid
  // decoding the channel numbers at the start of the tail loop
  assign first = queue[0];
  assign second = queue[1];
  assign enq_select[0] = queue_select[0];
  assign enq_select[1] = queue_select[1];
  assign enq_chan[0] = first.chan;
  assign enq_chan[1] = second.chan;
  assign first_discarded = (discard & queue_select[0]) != '0;
  assign second_discarded = (discard & queue_select[1]) != '0;
  assign first_cell = queue_valid[0] && !first.mark;
  assign second_cell = queue_valid[1] && !second.mark;
  assign same_channel = first.chan == second.chan;
  assign first_flags = {first.sop, first.eop, first.err, first.bytes};
  assign second_flags = {second.sop, second.eop, second.err, second.bytes};

  // Table values with last cycle's update applied, since the table takes it a cycle late
  logic [1:0]      update_valid;
  logic [1:0]      look_has_tail;
  logic [1:0][9:0] look_tail;
  logic [1:0][8:0] look_tail_flags;
  logic [1:0][3:0] look_share_room;
  logic [1:0][3:0] look_limit_room;
  logic [1:0]      pool_recent;
  logic [1:0]      pool_older;
  logic [2:0]      pending_pool;
  logic            pool_free_one;
  logic            pool_free_two;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [1:0] touched;
      logic [1:0] appended;
      for (int u = 0; u < 2; u++) begin
        touched[u] = update_valid[u] && update_chan[u] == enq_chan[s];
        appended[u] = update_store[u] && update_chan[u] == enq_chan[s];
      end
      look_has_tail[s] = enq_has_tail[s] || appended != 2'b00;
      look_tail[s] = appended[1] ? update_addr[1] : appended[0] ? update_addr[0] : enq_tail[s];
      look_tail_flags[s] = touched[1] ? update_tail_flags[1]
                         : touched[0] ? update_tail_flags[0] : enq_tail_flags[s];
      look_share_room[s] = enq_share_room[s] >> (2'(appended[0]) + 2'(appended[1]));
      look_limit_room[s] = enq_limit_room[s] >> (2'(appended[0]) + 2'(appended[1]));
    end

    // Pool cells admitted in the last two cycles are not yet in the table's pool count
    pending_pool = 3'(pool_recent) + 3'(pool_older);
    pool_free_one = pool_room[pending_pool];
    pool_free_two = pool_room[pending_pool + 3'd1];
  end

  // Pick the first set bit at or after a rotating start
  function automatic logic [3:0] pick_bank(input logic [3:0] banks, input logic [1:0] start);
    logic [3:0] chosen;
    chosen = '0;
    for (int i = 3; i >= 0; i--) begin
      if (banks[2'(start + 2'(i))]) begin
        chosen = '0;
        chosen[2'(start + 2'(i))] = 1'b1;
      end
    end
    return chosen;
  endfunction

  function automatic logic [1:0] bank_number(input logic [3:0] one_hot);
    logic [1:0] number;
    number = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (one_hot[i]) begin
        number = number | 2'(i);
      end
    end
    return number;
  endfunction

  logic [1:0] rotation;
  logic [3:0] available;
  logic [3:0] tail_bank_barred;

  assign available = prefetch_valid & ~bank_read_next;

  // Bar a tail's bank only while some other bank has a free cell, from registers alone
  for (genvar b = 0; b < 4; b++) begin : g_barred
    assign tail_bank_barred[b] = (bank_stocked & ~(4'(1) << b)) != 4'd0;
  end

  // Pick by one-hot bank from the prefetch registers
  function automatic logic [9:0] bank_address(input logic [3:0] one_hot, input logic [3:0][7:0] index);
    logic [9:0] address;
    address = {bank_number(one_hot), 8'd0};
    for (int b = 0; b < 4; b++) begin
      address[7:0] = address[7:0] | ({8{one_hot[b]}} & index[b]);
    end
    return address;
  endfunction

  // First slot
  logic       first_has_tail;
  logic       first_open;
  logic       first_guaranteed;
  logic       first_admit;
  logic       first_no_bank;
  logic       first_excused;
  logic       first_drop;
  logic       first_want;
  logic [3:0] first_forbid;
  logic [3:0] first_candidates;
  logic [3:0] first_preferred;
  logic [3:0] first_bank;
  logic       first_store;
  logic       first_wait;
  logic       first_close;
  logic [8:0] first_prev_flags;
  logic [8:0] first_tail_flags;
  logic [9:0] first_addr;
  logic       first_discard;
  logic [3:0] second_forbid_other;

  always_comb begin
    first_has_tail = look_has_tail[0];
    first_open = first_has_tail && !look_tail_flags[0][EOP];
    first_guaranteed = look_share_room[0][0];
    first_admit = first_guaranteed || (look_limit_room[0][0] && pool_free_one);

    // A cell whose free cells all lie in its tail's bank takes that bank, because while
    // the port is stalled no cell is freed elsewhere. Only a store with no free cell at
    // all drops a cell here, and admission refuses such a cell anyway.
    first_forbid = first_has_tail ? 4'(1) << look_tail[0][9:8] : 4'd0;
    first_no_bank = bank_stocked == 4'd0;
    first_excused = (first_discarded && !first.sop) || first_no_bank;
    first_drop = first_cell && (first_excused || !first_admit);
    first_want = first_cell && !first_drop;

    // Leave the second cell a bank away from its own tail
    second_forbid_other = look_has_tail[1] ? 4'(1) << look_tail[1][9:8] : 4'd0;
    first_candidates = available & ~(first_forbid & tail_bank_barred);
    first_preferred = first_candidates & second_forbid_other;
    if (second_cell && !same_channel && first_preferred != 4'd0) begin
      first_bank = pick_bank(first_preferred, rotation);
    end else begin
      first_bank = pick_bank(first_candidates, rotation);
    end
    // A cell waits for a bank before its admission is known, so that the queue does not
    // shift on the admission result. A cell that admission drops may so wait a cycle.
    first_wait = first_cell && !first_excused && first_candidates == 4'd0;
    first_store = first_want && !first_wait;
    first_addr = bank_address(first_bank, prefetch_index);

    // Close an open tail on a mark, a drop or a new SOP
    first_close = queue_valid[0] && !first_wait && first_open
               && (!first_cell || first_drop || first.sop);
    first_prev_flags = first_close ? look_tail_flags[0] | CLOSE : look_tail_flags[0];
    first_tail_flags = first_store ? first_flags : first_prev_flags;
    if (first_cell) begin
      first_discard = (first.sop ? 1'b0 : first_discarded) || (first_drop && !first.eop);
    end else begin
      first_discard = first_discarded;
    end
  end

  // Second slot, seeing the first slot's result on a shared channel. It is worked out for
  // both outcomes of the first slot's admission, which is the latest signal of the cycle,
  // and that outcome then selects one.
  typedef struct packed {
    logic       has_tail;
    logic [9:0] old_tail;
    logic [8:0] old_flags;
    logic       guaranteed;
    logic       drop;
    logic       link_conflict;
    logic       store;
    logic       close;
    logic [9:0] addr;
    logic       discard;
    logic [3:0] first_take;
    logic [3:0] bank;
  } second_t;

  second_t [1:0] second_if;
  logic [1:0]    second_blocked;
  second_t       second_slot;
  logic [3:0]    lone_candidates;
  logic [3:0]    lone_bank;
  logic [9:0]    lone_addr;
  logic [3:0]    behind_forbid;
  logic [3:0][3:0] behind_candidates;
  logic [3:0][3:0] behind_bank;
  logic [3:0][9:0] behind_addr;
  logic [3:0]    after_first_bank;
  logic [9:0]    after_first_addr;
  logic          after_first_found;
  logic          second_has_tail;
  logic          second_guaranteed;
  logic          second_drop;
  logic          second_store;
  logic          second_wait;
  logic          second_close;
  logic [8:0]    second_prev_flags;
  logic [8:0]    second_tail_flags;
  logic [9:0]    second_addr;
  logic [9:0]    second_old_tail;
  logic          second_discard;
  logic          first_pool;
  logic          link_conflict;
  logic [3:0]    second_take;

  // Pick the second cell's bank both for a first cell that is stored, in each bank it may
  // take, and for one that is not, so that the first cell's pick only selects the result
  always_comb begin
    lone_candidates = available & ~(same_channel ? first_forbid : second_forbid_other);
    lone_bank = pick_bank(lone_candidates, rotation + 2'd1);
    lone_addr = bank_address(lone_bank, prefetch_index);
    behind_forbid = same_channel ? 4'd0 : second_forbid_other;
    after_first_bank = '0;
    after_first_addr = '0;
    after_first_found = 1'b0;
    for (int b = 0; b < 4; b++) begin
      behind_candidates[b] = available & ~(4'(1) << b) & ~behind_forbid;
      behind_bank[b] = pick_bank(behind_candidates[b], rotation + 2'd1);
      behind_addr[b] = bank_address(behind_bank[b], prefetch_index);
      after_first_bank = after_first_bank | ({4{first_bank[b]}} & behind_bank[b]);
      after_first_addr = after_first_addr | ({10{first_bank[b]}} & behind_addr[b]);
      after_first_found = after_first_found | (first_bank[b] && behind_candidates[b] != 4'd0);
    end
  end

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      logic       assumed_store;
      logic       assumed_close;
      logic [8:0] assumed_tail_flags;
      logic       assumed_discard;
      logic       assumed_pool;
      logic       old_open;
      logic       old_discard;
      logic       below_share;
      logic       below_limit;
      logic       found;
      logic       admit;
      logic       conflict;
      logic       want;

      // First slot under this outcome
      assumed_store = first_cell && d == 0 && !first_wait;
      assumed_close = queue_valid[0] && !first_wait && first_open
                   && (!first_cell || d == 1 || first.sop);
      assumed_tail_flags = assumed_store ? first_flags
                         : assumed_close ? look_tail_flags[0] | CLOSE : look_tail_flags[0];
      if (first_cell) begin
        assumed_discard = (first.sop ? 1'b0 : first_discarded) || (d == 1 && !first.eop);
      end else begin
        assumed_discard = first_discarded;
      end
      assumed_pool = assumed_store && !first_guaranteed;

      // Second slot
      if (same_channel) begin
        second_if[d].has_tail = first_has_tail || assumed_store;
        second_if[d].old_flags = assumed_tail_flags;
        second_if[d].old_tail = assumed_store ? first_addr : look_tail[0];
        old_discard = assumed_discard;
        below_share = assumed_store ? look_share_room[0][1] : look_share_room[0][0];
        below_limit = assumed_store ? look_limit_room[0][1] : look_limit_room[0][0];
      end else begin
        second_if[d].has_tail = look_has_tail[1];
        second_if[d].old_flags = look_tail_flags[1];
        second_if[d].old_tail = look_tail[1];
        old_discard = second_discarded;
        below_share = look_share_room[1][0];
        below_limit = look_limit_room[1][0];
      end
      old_open = second_if[d].has_tail && !second_if[d].old_flags[EOP];

      found = assumed_store ? after_first_found : lone_candidates != 4'd0;
      second_if[d].bank = assumed_store ? after_first_bank : lone_bank;

      // Two tails in one link memory: the second cell waits a cycle
      conflict = assumed_store && first_has_tail && !same_channel
              && look_has_tail[1] && look_tail[1][9:8] == look_tail[0][9:8];
      second_if[d].link_conflict = conflict;

      // A cell that is not discarded waits without a bank, whatever its admission
      second_blocked[d] = second_cell && !(old_discard && !second.sop) && (!found || conflict);

      second_if[d].guaranteed = below_share;
      admit = below_share || (below_limit && (assumed_pool ? pool_free_two : pool_free_one));
      second_if[d].drop = second_cell && ((old_discard && !second.sop) || !admit);
      want = second_cell && !second_if[d].drop;
      second_if[d].store = want && found && !conflict;
      second_if[d].addr = assumed_store ? after_first_addr : lone_addr;

      second_if[d].close = queue_valid[1] && old_open
                        && (!second_cell || second_if[d].drop || second.sop);
      if (second_cell) begin
        second_if[d].discard = (second.sop ? 1'b0 : old_discard) || (second_if[d].drop && !second.eop);
      end else begin
        second_if[d].discard = old_discard;
      end
      second_if[d].first_take = assumed_store ? first_bank : 4'd0;
    end

    // The second slot waits when either outcome of the first slot leaves it without a
    // bank, so that its wait, and the queue shift, need no admission result
    second_wait = first_wait || second_blocked != 2'b00;

    second_slot = first_drop ? second_if[1] : second_if[0];
    second_has_tail = second_slot.has_tail;
    second_old_tail = second_slot.old_tail;
    second_guaranteed = second_slot.guaranteed;
    second_drop = second_slot.drop && !second_wait;
    link_conflict = second_slot.link_conflict;
    second_store = second_slot.store && !second_wait;
    second_close = second_slot.close && !second_wait;
    second_prev_flags = second_close ? second_slot.old_flags | CLOSE : second_slot.old_flags;
    second_tail_flags = second_store ? second_flags : second_prev_flags;
    second_addr = second_slot.addr;
    second_discard = second_slot.discard;
    second_take = second_slot.first_take | (second_store ? second_slot.bank : 4'd0);
    first_pool = first_store && !first_guaranteed;
  end

  assign done[0] = queue_valid[0] && !first_wait;
  assign done[1] = queue_valid[1] && !second_wait;

  // Channel table updates, registered
  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= '0;
      update_store <= '0;
      pool_recent <= '0;
      pool_older <= '0;
    end else begin
      update_valid <= {second_store || second_close, first_store || first_close};
      update_store <= {second_store, first_store};
      pool_recent <= 2'(first_pool) + 2'(second_store && !second_guaranteed);
      pool_older <= pool_recent;
    end
  end

  // Decode the channels here, so that the table rows start from one-hot registers
  always_ff @(posedge clk) begin
    if (reset) begin
      update_select <= '0;
      store_select <= '0;
    end else begin
      update_select[0] <= (first_store || first_close) ? queue_select[0] : '0;
      update_select[1] <= (second_store || second_close) ? queue_select[1] : '0;
      store_select[0] <= first_store ? queue_select[0] : '0;
      store_select[1] <= second_store ? queue_select[1] : '0;
    end
  end

  always_ff @(posedge clk) begin
    update_chan <= {second.chan, first.chan};
    update_addr <= {second_addr, first_addr};
    update_tail_flags <= {second_tail_flags, first_tail_flags};
    update_prev_flags <= {second_prev_flags, first_prev_flags};
  end

  assign alloc_take = second_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      discard <= '0;
      rotation <= '0;
    end else begin
      rotation <= rotation + 2'd1;
      if (done[0]) begin
        discard[first.chan] <= first_discard;
      end
      if (done[1]) begin
        discard[second.chan] <= second_discard;
      end
    end
  end

  // Memory write registers, one per slot
  logic [1:0]        data_valid;
  logic [1:0][9:0]   data_addr;
  logic [1:0][255:0] data_word;
  logic [1:0]        link_valid;
  logic [1:0][9:0]   link_addr;
  logic [1:0][18:0]  link_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= '0;
      link_valid <= '0;
    end else begin
      data_valid <= {second_store, first_store};
      link_valid <= {second_store && second_has_tail, first_store && first_has_tail};
    end
  end

  // Load the slot registers every cycle; the valid bits say which are written
  always_ff @(posedge clk) begin
    data_addr[0] <= first_addr;
    data_word[0] <= ring[ring_read];
    link_addr[0] <= look_tail[0];
    link_entry[0] <= {first_prev_flags, first_addr};
    data_addr[1] <= second_addr;
    data_word[1] <= ring[ring_read + 2'd1];
    link_addr[1] <= second_old_tail;
    link_entry[1] <= {second_prev_flags, second_addr};
  end

  // Steer slot registers to their memories
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      bank_write_valid[m] = 1'b0;
      bank_write_index[m] = data_addr[0][7:0];
      bank_write_data[m] = data_word[0];
      link_write_valid[m] = 1'b0;
      link_write_index[m] = link_addr[0][7:0];
      link_write_data[m] = {13'd0, link_entry[0]};
      for (int s = 0; s < 2; s++) begin
        if (data_valid[s] && data_addr[s][9:8] == 2'(m)) begin
          bank_write_valid[m] = 1'b1;
          bank_write_index[m] = data_addr[s][7:0];
          bank_write_data[m] = data_word[s];
        end
        if (link_valid[s] && link_addr[s][9:8] == 2'(m)) begin
          link_write_valid[m] = 1'b1;
          link_write_index[m] = link_addr[s][7:0];
          link_write_data[m] = {13'd0, link_entry[s]};
        end
      end
    end
  end

  assign enqueue_idle = queue_valid == '0 && update_store == '0;

  // Events, in the cycle that the table takes the cells
  assign enq_evt_valid = update_store;
  assign enq_evt_chan = update_chan;

  always_ff @(posedge clk) begin
    if (reset) begin
      evt_cells_in <= '0;
      evt_cells_drop <= '0;
    end else begin
      evt_cells_in <= 2'(first_store) + 2'(second_store);
      evt_cells_drop <= 2'(first_drop && !first_wait) + 2'(second_drop);
    end
  end

  // Invariants
  one_link_write_per_memory : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    &link_valid |-> link_addr[0][9:8] != link_addr[1][9:8]);

  one_bank_write_per_bank : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    &data_valid |-> data_addr[0][9:8] != data_addr[1][9:8]);

  new_cell_off_tail_bank : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    link_valid[0] && link_addr[0][9:8] == data_addr[0][9:8]
      |-> ($past(bank_stocked) & ~(4'(1) << data_addr[0][9:8])) == 4'd0);

  second_cell_off_tail_bank : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    link_valid[1] |-> link_addr[1][9:8] != data_addr[1][9:8]);

  link_conflict_waits : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    link_conflict |-> !second_store);

  writes_avoid_reads : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (alloc_take & bank_read_next) == 4'd0);

endmodule
