// Virtual FIFO channel table

module vfifo_manager #(
  parameter int NUM_CHAN = 64,
  localparam int CW = $clog2(NUM_CHAN)
) (
  input  logic                       clk,
  input  logic                       reset,

  input  logic [9:0]                 cfg_share,
  input  logic [10:0]                cfg_borrow,

  // enqueue slots: lookup and tail update
  input  logic [1:0][NUM_CHAN-1:0]   enq_select,
  output logic [1:0]                 enq_has_tail,
  output logic [1:0][9:0]            enq_tail,
  output logic [1:0][8:0]            enq_tail_flags,
  output logic [1:0][3:0]            enq_share_room,
  output logic [1:0][3:0]            enq_limit_room,
  input  logic [1:0][CW-1:0]         update_chan,
  input  logic [1:0][NUM_CHAN-1:0]   update_select,
  input  logic [1:0][NUM_CHAN-1:0]   store_select,
  input  logic [1:0]                 update_store,
  input  logic [1:0][9:0]            update_addr,
  input  logic [1:0][8:0]            update_tail_flags,
  input  logic [1:0][8:0]            update_prev_flags,
  output logic [5:0]                 pool_room,

  // dequeue commit of a picked channel
  input  logic                       commit_valid,
  input  logic [CW-1:0]              commit_chan,
  input  logic [NUM_CHAN-1:0]        commit_select,
  output logic                       commit_pair,
  output logic [9:0]                 commit_head,
  output logic [9:0]                 commit_second,
  output logic [8:0]                 commit_head_flags,
  output logic [8:0]                 commit_second_flags,
  output logic                       commit_refill_valid,
  output logic                       commit_refill_position,
  output logic                       commit_refill_follow,
  output logic [9:0]                 commit_refill_addr,

  // dequeue refill from link reads
  input  logic [1:0]                 refill_valid,
  input  logic [1:0][CW-1:0]         refill_chan,
  input  logic [1:0]                 refill_position,
  input  logic [1:0][8:0]            refill_flags,
  input  logic [1:0][9:0]            refill_next,

  // cells that dequeue returns to the free list
  input  logic [NUM_CHAN-1:0]        release_one,
  input  logic [NUM_CHAN-1:0]        release_two,

  // nothing held in enqueue or dequeue
  input  logic                       enqueue_idle,
  input  logic                       dequeue_idle,

  // channel state
  output logic [NUM_CHAN-1:0]        chan_ready,
  output logic [NUM_CHAN-1:0][10:0]  chan_count,
  output logic [10:0]                pool_used,
  output logic                       store_empty
);

  // Flags are {sop, eop, err, bytes[5:0]}
  localparam int EOP = 7;

  // Admission thresholds, steady while the store is empty
  logic [10:0]        share;
  logic [11:0]        limit;
  logic [10:0]        pool_size;
  logic [17:0]        shares_total;
  logic signed [12:0] share_wide;
  logic signed [12:0] limit_wide;
  logic signed [12:0] pool_size_wide;
  logic               empty_next;

  assign shares_total = 18'(NUM_CHAN) * 18'(cfg_share);
  assign share_wide = 13'(cfg_share);
  assign limit_wide = 13'(cfg_share) + 13'(cfg_borrow);
  assign pool_size_wide = (shares_total >= 18'd1024) ? 13'd0 : 13'(18'd1024 - shares_total);

  // The thresholds against small offsets are registered beside the thresholds, and the
  // rows of an empty store take them
  logic [7:0] share_fresh_above;
  logic [7:0] limit_fresh_above;
  logic [9:0] pool_fresh_above;

  always_ff @(posedge clk) begin
    if (reset) begin
      share <= '0;
      limit <= '0;
      pool_size <= '0;
      share_fresh_above <= '0;
      limit_fresh_above <= '0;
      pool_fresh_above <= '0;
    end else begin
      share <= 11'(share_wide);
      limit <= 12'(limit_wide);
      pool_size <= 11'(pool_size_wide);
      for (int o = 0; o < 8; o++) begin
        share_fresh_above[o] <= share_wide > 13'(o - 2);
        limit_fresh_above[o] <= limit_wide > 13'(o - 2);
      end
      for (int k = 0; k < 10; k++) begin
        pool_fresh_above[k] <= pool_size_wide > 13'(k - 2);
      end
    end
  end

  logic [NUM_CHAN-1:0][9:0]  head;
  logic [NUM_CHAN-1:0][9:0]  second;
  logic [NUM_CHAN-1:0][9:0]  third;
  logic [NUM_CHAN-1:0][9:0]  tail;
  logic [NUM_CHAN-1:0][8:0]  head_flags;
  logic [NUM_CHAN-1:0][8:0]  second_flags;
  logic [NUM_CHAN-1:0][8:0]  tail_flags;
  logic [NUM_CHAN-1:0][10:0] count;
  logic [NUM_CHAN-1:0][3:0]  share_room;
  logic [NUM_CHAN-1:0][3:0]  limit_room;
  logic [NUM_CHAN-1:0]       has_tail;
  logic [NUM_CHAN-1:0]       row_pair;

  assign chan_count = count;

  // Enqueue lookups by one-hot select
  for (genvar s = 0; s < 2; s++) begin : g_lookup
    always_comb begin
      enq_has_tail[s] = 1'b0;
      enq_tail[s] = '0;
      enq_tail_flags[s] = '0;
      enq_share_room[s] = '0;
      enq_limit_room[s] = '0;
      for (int c = 0; c < NUM_CHAN; c++) begin
        enq_has_tail[s] = enq_has_tail[s] | (enq_select[s][c] & has_tail[c]);
        enq_tail[s] = enq_tail[s] | ({10{enq_select[s][c]}} & tail[c]);
        enq_tail_flags[s] = enq_tail_flags[s] | ({9{enq_select[s][c]}} & tail_flags[c]);
        enq_share_room[s] = enq_share_room[s] | ({4{enq_select[s][c]}} & share_room[c]);
        enq_limit_room[s] = enq_limit_room[s] | ({4{enq_select[s][c]}} & limit_room[c]);
      end
    end
  end

  // Transfer of the picked channel
  logic [10:0] commit_count;

  always_comb begin
    commit_count = count[commit_chan];
    commit_pair = row_pair[commit_chan];
    commit_head = head[commit_chan];
    commit_second = second[commit_chan];
    commit_head_flags = (commit_count == 11'd1) ? tail_flags[commit_chan] : head_flags[commit_chan];
    commit_second_flags = (commit_count == 11'd2) ? tail_flags[commit_chan]
                                                   : second_flags[commit_chan];
    commit_refill_valid = commit_count >= 11'd4;
    commit_refill_position = !commit_pair;
    commit_refill_follow = commit_pair && commit_count >= 11'd5;
    commit_refill_addr = third[commit_chan];
  end

  // Table rows, each updated from its own state and the broadcast requests
  for (genvar c = 0; c < NUM_CHAN; c++) begin : g_row
    logic [1:0]  slot_hit;
    logic [1:0]  stored;
    logic [1:0]  refill_hit;
    logic        commit_hit;
    logic [10:0] remaining;
    logic [10:0] base;
    logic [10:0] count_next;
    logic        second_place;

    assign commit_hit = commit_select[c];
    for (genvar s = 0; s < 2; s++) begin : g_hit
      assign slot_hit[s] = update_select[s][c];
      assign stored[s] = store_select[s][c];
      assign refill_hit[s] = refill_valid[s] && refill_chan[s] == CW'(c);
    end

    // The head alone goes when it ends its packet
    assign row_pair[c] = count[c] != 11'd1 && !head_flags[c][EOP];
    assign remaining = count[c] - (row_pair[c] ? 11'd2 : 11'd1);

    // Dequeue is applied first, then the slots in order
    assign base = commit_hit ? remaining : count[c];
    assign second_place = stored[0] && stored[1];

    logic [1:0] added;

    assign added = 2'(stored[0]) + 2'(stored[1]);
    assign count_next = base + 11'(added);

    always_ff @(posedge clk) begin
      if (reset) begin
        count[c] <= '0;
      end else if (commit_hit || stored != 2'b00) begin
        count[c] <= count_next;
      end
    end

    // Pointers and flags are read only while the count covers them, so they need no reset
    always_ff @(posedge clk) begin
      // Tail
      if (stored[1]) begin
        tail[c] <= update_addr[1];
      end else if (stored[0]) begin
        tail[c] <= update_addr[0];
      end
      if (slot_hit[1]) begin
        tail_flags[c] <= update_tail_flags[1];
      end else if (slot_hit[0]) begin
        tail_flags[c] <= update_tail_flags[0];
      end

      // Cells that move up after a transfer
      if (commit_hit && remaining != 11'd0) begin
        head[c] <= row_pair[c] ? third[c] : second[c];
      end
      if (commit_hit && !row_pair[c] && remaining >= 11'd2) begin
        head_flags[c] <= second_flags[c];
        second[c] <= third[c];
      end

      // New cells that land in the first three places
      case (base)
        11'd0: begin
          if (stored[0]) begin
            head[c] <= update_addr[0];
          end else if (stored[1]) begin
            head[c] <= update_addr[1];
          end
          if (second_place) begin
            second[c] <= update_addr[1];
            head_flags[c] <= update_prev_flags[1];
          end
        end
        11'd1: begin
          if (stored[0]) begin
            second[c] <= update_addr[0];
            head_flags[c] <= update_prev_flags[0];
          end else if (stored[1]) begin
            second[c] <= update_addr[1];
            head_flags[c] <= update_prev_flags[1];
          end
          if (second_place) begin
            third[c] <= update_addr[1];
            second_flags[c] <= update_prev_flags[1];
          end
        end
        11'd2: begin
          if (stored[0]) begin
            third[c] <= update_addr[0];
            second_flags[c] <= update_prev_flags[0];
          end else if (stored[1]) begin
            third[c] <= update_addr[1];
            second_flags[c] <= update_prev_flags[1];
          end
        end
        default: begin
        end
      endcase

      // Link entries read after a transfer
      for (int r = 0; r < 2; r++) begin
        if (refill_hit[r]) begin
          if (refill_position[r]) begin
            second_flags[c] <= refill_flags[r];
            third[c] <= refill_next[r];
          end else begin
            head_flags[c] <= refill_flags[r];
            second[c] <= refill_next[r];
          end
        end
      end
    end

    // Each row keeps its own copy of the store-empty flag, which selects the gaps of
    // every row; one shared register would drive some 400 loads through a buffer tree.
    logic row_empty;

    always_ff @(posedge clk) begin
      if (reset) begin
        row_empty <= 1'b1;
      end else begin
        row_empty <= empty_next;
      end
    end

    // Admission room, registered: bit k is set while the cells held + k are below the share
    // or the limit. A cell is held from its store until dequeue releases it to the free
    // list, so a cell that has left the table but not yet the bank still counts, and
    // admission never promises a cell that the free list does not have. The gaps to both
    // bounds are kept beside the count and reloaded while the whole store is empty,
    // which is when the configuration may change.
    logic signed [12:0] share_gap;
    logic signed [12:0] limit_gap;
    logic signed [12:0] share_base;
    logic signed [12:0] limit_base;
    logic [7:0]         share_above;
    logic [7:0]         limit_above;
    logic [1:0]         removed;
    logic [1:0]         released;
    logic [2:0]         added_select;
    logic [2:0]         released_select;
    logic [4:0]         change_select;
    logic [2:0]         count_change;
    logic [4:0]         count_select;
    logic [12:0]        share_next;
    logic [12:0]        limit_next;
    logic [4:0][12:0]   share_step;
    logic [4:0][12:0]   limit_step;
    logic [4:0]         count_above;
    logic               occupied;

    assign removed = commit_hit ? (row_pair[c] ? 2'd2 : 2'd1) : 2'd0;
    assign released = {release_two[c], release_one[c]};

    // Index i of count_above tells whether the count after a change of i - 2 is nonzero
    assign count_above[0] = count[c] >= 11'd3;
    assign count_above[1] = count[c] >= 11'd2;
    assign count_above[2] = count[c] != 11'd0;
    assign count_above[3] = 1'b1;
    assign count_above[4] = 1'b1;

    // Change index 2 is no change; a commit lowers the count and a release the cells held
    assign count_change = 3'd2 + 3'(added) - 3'(removed);
    assign count_select = 5'(1) << count_change;
    assign occupied = (count_above & count_select) != '0;

    // Decode the change of the cells held straight to one-hot, with no adder behind the
    // release registers, which reach every row
    assign added_select = {stored[0] && stored[1], stored[0] != stored[1], stored == 2'b00};
    assign released_select = {released[1], released[0], released == 2'b00};

    always_comb begin
      change_select = '0;
      for (int a = 0; a < 3; a++) begin
        for (int r = 0; r < 3; r++) begin
          change_select[2 + a - r] = change_select[2 + a - r]
                                   | (added_select[a] && released_select[r]);
        end
      end
    end

    assign share_base = row_empty ? 13'(share) : share_gap;
    assign limit_base = row_empty ? 13'(limit) : limit_gap;

    // Compare the gaps against small offsets early, then pick by the change
    for (genvar o = 0; o < 8; o++) begin : g_offset
      assign share_above[o] = row_empty ? share_fresh_above[o] : share_gap > 13'(o - 2);
      assign limit_above[o] = row_empty ? limit_fresh_above[o] : limit_gap > 13'(o - 2);
    end

    // A stored cell is a pool cell when it lands above the share, after the cells released
    assign first_pool_row[c] = !share_above[3'd2 - 3'(released)];
    assign second_pool_row[c] = stored[0] ? !share_above[3'd3 - 3'(released)] : first_pool_row[c];

    // Released cells that were above the share
    assign out_pair_row[c] = released[1] && !share_above[0];
    assign out_one_row[c] = released != 2'b00 && !share_above[1];

    // Step the gaps by every possible change ahead of the late change. The steps are
    // combined by a one-hot select, so that synthesis does not fold them back into one
    // adder behind the change.
    for (genvar i = 0; i < 5; i++) begin : g_step
      assign share_step[i] = share_base + 13'(2 - i);
      assign limit_step[i] = limit_base + 13'(2 - i);
    end

    logic [3:0] share_room_next;
    logic [3:0] limit_room_next;

    always_comb begin
      share_next = '0;
      limit_next = '0;
      share_room_next = '0;
      limit_room_next = '0;
      for (int i = 0; i < 5; i++) begin
        share_next = share_next | ({13{change_select[i]}} & share_step[i]);
        limit_next = limit_next | ({13{change_select[i]}} & limit_step[i]);
        share_room_next = share_room_next | ({4{change_select[i]}} & share_above[i +: 4]);
        limit_room_next = limit_room_next | ({4{change_select[i]}} & limit_above[i +: 4]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        share_gap <= '0;
        limit_gap <= '0;
        share_room[c] <= '0;
        limit_room[c] <= '0;
        has_tail[c] <= 1'b0;
      end else begin
        share_gap <= share_next;
        limit_gap <= limit_next;
        share_room[c] <= share_room_next;
        limit_room[c] <= limit_room_next;
        has_tail[c] <= occupied;
      end
    end

    // A channel may send when its packet ends in the first two cells or it holds three
    assign chan_ready[c] = count[c] >= 11'd3
                        || (count[c] == 11'd2 && (head_flags[c][EOP] || tail_flags[c][EOP]))
                        || (count[c] == 11'd1 && tail_flags[c][EOP]);
  end

  // Pool cells taken by the slots and returned by dequeue, from the rows' own flags
  logic [NUM_CHAN-1:0] first_pool_row;
  logic [NUM_CHAN-1:0] second_pool_row;
  logic [NUM_CHAN-1:0] out_pair_row;
  logic [NUM_CHAN-1:0] out_one_row;
  logic [1:0]          pool_in;
  logic [1:0]          pool_out;
  logic [1:0]          pool_returned;
  logic [11:0]         pool_base;
  logic [10:0]         pool_used_next;
  logic [2:0]          pool_change;
  logic signed [12:0]  pool_free;
  logic signed [12:0]  free_base;
  logic signed [12:0]  free_next;
  logic [9:0]          free_above;

  always_comb begin
    pool_in = 2'((store_select[0] & first_pool_row) != '0)
            + 2'((store_select[1] & second_pool_row) != '0);
    if (out_pair_row != '0) begin
      pool_out = 2'd2;
    end else if (out_one_row != '0) begin
      pool_out = 2'd1;
    end else begin
      pool_out = 2'd0;
    end
  end

  // Pool counts settle two cycles after the update, and enqueue adds what it admitted since
  logic [1:0] pool_taken;

  assign pool_base = 12'(pool_used) - 12'(pool_returned);
  assign pool_used_next = 11'(pool_base + 12'(pool_taken));

  // Keep the free pool beside the used count and compare it with small constants before
  // the change picks one, so that no adder or wide compare sits on the room path
  assign pool_change = 3'd2 + 3'(pool_taken) - 3'(pool_returned);
  assign free_base = store_empty ? 13'(pool_size) : pool_free;
  assign free_next = free_base + 13'(pool_returned) - 13'(pool_taken);

  // Report the store empty only while no cell is counted, queued or on its way out
  assign empty_next = count == '0 && enqueue_idle && dequeue_idle;

  for (genvar k = 0; k < 10; k++) begin : g_free_above
    assign free_above[k] = store_empty ? pool_fresh_above[k] : pool_free > 13'(k - 2);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pool_used <= '0;
      pool_returned <= '0;
      pool_taken <= '0;
      pool_room <= '0;
      pool_free <= '0;
      store_empty <= 1'b1;
    end else begin
      pool_used <= pool_used_next;
      pool_returned <= pool_out;
      pool_taken <= pool_in;
      pool_free <= free_next;
      for (int j = 0; j < 6; j++) begin
        pool_room[j] <= free_above[4'(pool_change) + 4'(j)];
      end

      store_empty <= empty_next;
    end
  end

  // Invariants
  commit_of_ready_channel : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    commit_valid |-> chan_ready[commit_chan]);

  refill_not_committed : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    commit_valid |-> !(refill_valid[0] && refill_chan[0] == commit_chan)
                  && !(refill_valid[1] && refill_chan[1] == commit_chan));

  distinct_refills : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    &refill_valid |-> refill_chan[0] != refill_chan[1]);

  for (genvar s = 0; s < 2; s++) begin : g_merge_check
    for (genvar r = 0; r < 2; r++) begin : g_refill
      refill_and_enqueue_disjoint : assert property (@(posedge clk) disable iff (reset !== 1'b0)
        refill_valid[r] && update_store[s] && refill_chan[r] == update_chan[s]
          |-> count[update_chan[s]] >= (refill_position[r] ? 11'd3 : 11'd2));
    end
  end

  pool_within_size : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    pool_used <= pool_size);

  pool_free_matches : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !store_empty |-> pool_free == 13'(pool_size) - 13'(pool_used));

endmodule
