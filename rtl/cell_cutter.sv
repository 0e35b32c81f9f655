// Cell cutter

module cell_cutter #(
  parameter int NUM_CHAN = 64
) (
  input  logic                                clk,
  input  logic                                reset,

  input  logic                                seg_valid,
  output logic                                seg_ready,
  input  logic [511:0]                        seg_data,
  input  logic [2:0]                          seg_run0_first,
  input  logic [3:0]                          seg_run0_words,
  input  logic [2:0]                          seg_run1_first,
  input  logic [3:0]                          seg_run1_words,
  input  logic                                seg_close0,
  input  logic                                seg_close0_eop,
  input  logic                                seg_close0_err,
  input  logic [3:0]                          seg_close0_last,
  input  logic [1:0]                          seg_mark,
  input  logic [1:0][$clog2(NUM_CHAN)-1:0]    seg_mark_chan,
  input  logic                                seg_open,
  input  logic                                seg_open_sop,
  input  logic [$clog2(NUM_CHAN)-1:0]         seg_open_chan,
  input  logic                                seg_close1,
  input  logic                                seg_close1_eop,
  input  logic                                seg_close1_err,
  input  logic [3:0]                          seg_close1_last,

  output logic [1:0]                          cut_valid,
  output logic [1:0]                          cut_mark,
  output logic [1:0][$clog2(NUM_CHAN)-1:0]    cut_chan,
  output logic [1:0]                          cut_sop,
  output logic [1:0]                          cut_eop,
  output logic [1:0]                          cut_err,
  output logic [1:0][5:0]                     cut_bytes,
  output logic [1:0][255:0]                   cut_data,
  input  logic                                enq_ready
);

  localparam int CW = $clog2(NUM_CHAN);

  // Pending words of the open burst: a partial cell, or a complete cell held back
  logic [2:0]       pend_count;
  logic [4:0]       pend_hot;
  logic [3:0][63:0] pend_word;
  logic [CW-1:0]    cur_chan;
  logic             cur_sop;

  logic [7:0][63:0] beat_word;

  assign beat_word = seg_data;

  // Cells of both runs
  // The continuing run's totals are summed once for each pending count and
  // picked by the one-hot copy of the count, to keep the adder off the slot
  // list that steers the 512-bit word selects.
  logic [3:0] run0_words;
  logic [3:0] run1_words;
  logic [2:0] run0_first;
  logic [2:0] run1_first;
  logic [3:0] run0_total;
  logic       run0_empty;
  logic [1:0] run0_rest;
  logic [2:0] run0_lag;
  logic [1:0] run0_release;
  logic [1:0] run1_release;
  logic [1:0] run0_last_cell;
  logic [1:0] run1_last_cell;

  always_comb begin
    run0_words     = seg_run0_words;
    run1_words     = seg_run1_words;
    run0_first     = seg_run0_first;
    run1_first     = seg_run1_first;
    run0_total     = 4'(pend_count) + run0_words;
    run0_empty     = pend_hot[0] && run0_words == 4'd0;
    run0_last_cell = 2'd0;
    run0_rest      = 2'd0;
    run0_lag       = 3'd0;
    for (int p = 0; p < 5; p++) begin
      logic [3:0] total;
      total = 4'(p) + run0_words;
      if (pend_hot[p]) begin
        run0_last_cell = run0_last_cell | ((total == 4'd0) ? 2'd0 : 2'((total - 4'd1) >> 2));
        run0_rest      = run0_rest | 2'(total - 4'd1);
        run0_lag       = run0_lag | 3'(run0_first - 3'(p));
      end
    end
    run1_last_cell = (run1_words == 4'd0) ? 2'd0 : 2'((run1_words - 4'd1) >> 2);
    run0_release   = run0_last_cell;
    run1_release   = run1_last_cell;
  end

  // List the operations of the segment in order
  typedef struct packed {
    logic          valid;
    logic          mark;
    logic          second;
    logic [1:0]    cell_index;
    logic          last;
    logic          eop;
    logic          err;
    logic [3:0]    last_bytes;
    logic [CW-1:0] chan;
    logic          sop;
  } op_t;

  op_t [1:0] slot;

  always_comb begin
    int count;
    op_t op;

    count = 0;
    slot  = '0;

    // Release complete cells of the continuing burst
    for (int m = 0; m < 2; m++) begin
      op            = '0;
      op.valid      = 1'b1;
      op.cell_index       = 2'(m);
      op.chan       = cur_chan;
      op.sop        = cur_sop && m == 0;
      op.last_bytes = 4'd8;
      if (m < run0_release && count < 2) begin
        slot[count] = op;
        count       = count + 1;
      end
    end

    // Close the continuing burst
    if (seg_close0 && count < 2) begin
      op            = '0;
      op.valid      = 1'b1;
      op.mark       = run0_empty;
      op.cell_index       = run0_last_cell;
      op.last       = 1'b1;
      op.eop        = seg_close0_eop || op.mark;
      op.err        = seg_close0_err || op.mark;
      op.last_bytes = seg_close0_last;
      op.chan       = cur_chan;
      op.sop        = cur_sop && run0_last_cell == 2'd0 && !op.mark;
      slot[count]   = op;
      count         = count + 1;
    end

    // Marks
    for (int x = 0; x < 2; x++) begin
      op       = '0;
      op.valid = 1'b1;
      op.mark  = 1'b1;
      op.last  = 1'b1;
      op.eop   = 1'b1;
      op.err   = 1'b1;
      op.chan  = seg_mark_chan[x];
      if (seg_mark[x] && count < 2) begin
        slot[count] = op;
        count       = count + 1;
      end
    end

    // Release complete cells of the new burst
    for (int m = 0; m < 2; m++) begin
      op            = '0;
      op.valid      = 1'b1;
      op.second     = 1'b1;
      op.cell_index       = 2'(m);
      op.chan       = seg_open_chan;
      op.sop        = seg_open_sop && m == 0;
      op.last_bytes = 4'd8;
      if (m < run1_release && count < 2) begin
        slot[count] = op;
        count       = count + 1;
      end
    end

    // Close the new burst
    if (seg_close1 && count < 2) begin
      op            = '0;
      op.valid      = 1'b1;
      op.second     = 1'b1;
      op.mark       = run1_words == 4'd0;
      op.cell_index       = run1_last_cell;
      op.last       = 1'b1;
      op.eop        = seg_close1_eop || op.mark;
      op.err        = seg_close1_err || op.mark;
      op.last_bytes = seg_close1_last;
      op.chan       = seg_open_chan;
      op.sop        = seg_open_sop && run1_last_cell == 2'd0 && !op.mark;
      slot[count]   = op;
      count         = count + 1;
    end
  end

  // Rotate the segment words of both runs
  // The words of every cell that a slot can carry are formed from the pending
  // count and the run positions alone. The slot list only picks among them
  // at the end, to keep the operation count off the 512-bit word selects.
  logic [7:0][63:0] run0_word;
  logic [7:0][63:0] run1_word;
  logic [3:0][63:0] head_word;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      run0_word[m] = beat_word[3'(run0_lag + 3'(m))];
      run1_word[m] = beat_word[3'(run1_first + 3'(m))];
    end
    for (int j = 0; j < 4; j++) begin
      head_word[j] = (|(pend_hot >> (j + 1))) ? pend_word[j] : run0_word[j];
    end
  end

  // Pick the cell of each slot
  logic [1:0][3:0][63:0] slot_word;
  logic [1:0][5:0]       slot_bytes;
  logic [5:0]            close0_bytes;
  logic [5:0]            close1_bytes;

  always_comb begin
    logic [1:0] run1_rest;
    run1_rest    = 2'(run1_words - 4'd1);
    close0_bytes = 6'({run0_rest, 3'd0}) + 6'(seg_close0_last);
    close1_bytes = 6'({run1_rest, 3'd0}) + 6'(seg_close1_last);
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < 4; j++) begin
        if (slot[k].second) begin
          slot_word[k][j] = slot[k].cell_index[0] ? run1_word[4+j] : run1_word[j];
        end else if (slot[k].cell_index[0]) begin
          slot_word[k][j] = run0_word[4+j];
        end else if (slot[k].cell_index[1]) begin
          slot_word[k][j] = run0_word[j];
        end else begin
          slot_word[k][j] = head_word[j];
        end
      end

      if (slot[k].last && slot[k].eop && !slot[k].mark) begin
        slot_bytes[k] = slot[k].second ? close1_bytes : close0_bytes;
      end else if (slot[k].mark) begin
        slot_bytes[k] = 6'd0;
      end else begin
        slot_bytes[k] = 6'd32;
      end
    end
  end

  // Pending words after the segment
  logic [2:0]       next_count;
  logic [3:0][63:0] next_word;
  logic [CW-1:0]    next_chan;
  logic             next_sop;

  always_comb begin
    next_count = pend_count;
    next_word  = pend_word;
    next_chan  = cur_chan;
    next_sop   = cur_sop;

    if (seg_open) begin
      next_chan = seg_open_chan;
      next_sop  = seg_open_sop && run1_release == 2'd0 && !seg_close1;
      if (seg_close1 || run1_words == 4'd0) begin
        next_count = 3'd0;
      end else begin
        next_count = (run1_words[1:0] == 2'd0) ? 3'd4 : {1'b0, run1_words[1:0]};
      end
      for (int j = 0; j < 4; j++) begin
        next_word[j] = run1_last_cell[0] ? run1_word[4+j] : run1_word[j];
      end
    end else if (seg_close0) begin
      next_count = 3'd0;
      next_sop   = 1'b0;
    end else begin
      next_sop = cur_sop && run0_release == 2'd0;
      if (run0_total == 4'd0) begin
        next_count = 3'd0;
      end else begin
        next_count = (run0_total[1:0] == 2'd0) ? 3'd4 : {1'b0, run0_total[1:0]};
      end
      for (int j = 0; j < 4; j++) begin
        if (run0_last_cell[0]) begin
          next_word[j] = run0_word[4+j];
        end else if (run0_last_cell[1]) begin
          next_word[j] = run0_word[j];
        end else begin
          next_word[j] = head_word[j];
        end
      end
    end
  end

  // Operation register
  logic out_free;
  logic seg_fire;

  assign out_free  = !cut_valid[0] || enq_ready;
  assign seg_ready = out_free;
  assign seg_fire  = seg_valid && out_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      pend_count <= 3'd0;
      pend_hot   <= 5'd1;
      cur_chan   <= '0;
      cur_sop    <= 1'b0;
    end else if (seg_fire) begin
      pend_count <= next_count;
      pend_hot   <= 5'd1 << next_count;
      cur_chan   <= next_chan;
      cur_sop    <= next_sop;
    end
  end

  always_ff @(posedge clk) begin
    if (seg_fire) begin
      pend_word <= next_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cut_valid <= 2'b00;
    end else if (out_free) begin
      cut_valid[0] <= seg_valid && slot[0].valid;
      cut_valid[1] <= seg_valid && slot[1].valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      for (int k = 0; k < 2; k++) begin
        cut_mark[k]  <= slot[k].mark;
        cut_chan[k]  <= slot[k].chan;
        cut_sop[k]   <= slot[k].sop;
        cut_eop[k]   <= slot[k].last && slot[k].eop;
        cut_err[k]   <= slot[k].last && slot[k].eop && slot[k].err;
        cut_bytes[k] <= slot_bytes[k];
        cut_data[k]  <= {slot_word[k][3], slot_word[k][2], slot_word[k][1], slot_word[k][0]};
      end
    end
  end

endmodule
