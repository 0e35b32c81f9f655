// Flow control and calendar

module flow_control #(
  parameter int NUM_CHAN = 64,
  parameter int COUNT_DELAY = 1,
  localparam int CW = $clog2(NUM_CHAN),
  localparam int SW = (NUM_CHAN > 16) ? $clog2((NUM_CHAN + 15) / 16) : 1
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic [NUM_CHAN-1:0][10:0] chan_count,
  input  logic [10:0]               pool_used,
  input  logic [1:0]                enq_evt_valid,
  input  logic [1:0][CW-1:0]        enq_evt_chan,
  input  logic [9:0]                cfg_share,
  input  logic [10:0]               cfg_borrow,
  input  logic [9:0]                cfg_rtt_default,
  input  logic [9:0]                cfg_rtt_window,
  input  logic                      mode_b,
  input  logic                      rtt_reload,
  input  logic                      rtt_clear,
  input  logic [CW-1:0]             rtt_rd_chan,
  output logic [9:0]                rtt_rd_value,
  output logic [9:0]                rtt_max,
  output logic [10:0]               reserve,
  output logic [15:0]               cal_xon,
  output logic [SW-1:0]             cal_slot
);

  localparam int NUM_SLOT = (NUM_CHAN + 15) / 16;
  localparam int ROW_CHAN = NUM_SLOT * 16;

  // chan_count shows a cell COUNT_DELAY cycles after its enqueue event (1 or 2).
  // The measurement runs ALIGN cycles behind the events, when the watermark and
  // both counts of each enqueued channel are ready.
  localparam int ALIGN = (COUNT_DELAY + 2 > 4) ? COUNT_DELAY + 2 : 4;
  localparam int BEFORE_STAGES = ALIGN - COUNT_DELAY + 1;
  localparam int AFTER_STAGES = ALIGN - COUNT_DELAY;
  localparam int WM_STAGES = ALIGN - 3;
  localparam int XON_STAGES = ALIGN - COUNT_DELAY - 1;

  // Threshold rows are read SCAN_LEAD cycles before their slot is evaluated
  localparam int SCAN_LEAD = 4;
  localparam int SETTLE_CYCLES = NUM_SLOT + 8;
  localparam logic [SW-1:0] LAST_SLOT = SW'(NUM_SLOT - 1);
  localparam int FIRST_NEXT = (NUM_SLOT > 1) ? 1 : 0;
  localparam logic [SW-1:0] FIRST_SCAN = SW'((FIRST_NEXT + SCAN_LEAD) % NUM_SLOT);

  logic                                load_default;
  logic                                after_reset;
  logic [4:0]                          settle_count;
  logic                                settled;
  logic [9:0]                          cycle_count;
  logic [9:0]                          expire_stamp;

  logic [11:0]                         limit_q;
  logic [9:0]                          share_q;
  logic [16:0]                         share_product;
  logic [10:0]                         pool_size;
  logic [10:0]                         pool_threshold;
  logic                                pool_low;

  logic [NUM_CHAN-1:0][9:0]            rtt;
  logic [ROW_CHAN-1:0][9:0]            rtt_padded;
  logic [ROW_CHAN-1:0][10:0]           count_padded;

  logic [SW-1:0]                       scan_row;
  logic [SW-1:0]                       row_s1;
  logic [SW-1:0]                       row_s2;
  logic [SW-1:0]                       row_s3;
  logic                                valid_s1;
  logic                                valid_s2;
  logic                                valid_s3;
  logic [15:0][9:0]                    row_rtt;
  logic [15:0][10:0]                   row_skid;
  logic [15:0][11:0]                   row_wm;
  logic [15:0][9:0]                    row_floor;
  logic [3:0][9:0]                     quad_max;
  logic [9:0]                          row_max;
  logic [9:0]                          pass_acc;
  logic [9:0]                          pass_max;
  logic                                pass_clean;

  logic [SW-1:0]                       next_slot;
  logic [NUM_SLOT-1:0]                 next_onehot;
  logic [NUM_SLOT-1:0]                 next_rotated;
  logic [15:0][10:0]                   row_count;
  logic [15:0]                         row_xoff;
  logic [15:0]                         row_present;
  logic [XON_STAGES-1:0][15:0]         shown_xoff_pipe;
  logic [XON_STAGES-1:0][NUM_SLOT-1:0] shown_row_pipe;
  logic [NUM_CHAN-1:0]                 xoff_state;

  logic [ALIGN:1][1:0]                 evt_valid_at;
  logic [ALIGN:1][1:0][CW-1:0]         evt_chan_at;
  logic [1:0][9:0]                     lane_rtt;
  logic [1:0][10:0]                    lane_skid;
  logic [1:0][WM_STAGES-1:0][11:0]     lane_wm_pipe;
  logic [1:0][11:0]                    lane_wm;
  logic [1:0][CW-1:0]                  before_chan;
  logic [1:0][BEFORE_STAGES-1:0][10:0] lane_before;
  logic [1:0][AFTER_STAGES-1:0][10:0]  lane_after;
  logic [1:0]                          lane_valid;
  logic [1:0][CW-1:0]                  lane_chan;
  logic [1:0]                          lane_cross;
  logic [1:0][9:0]                     lane_stamp;
  logic [1:0][9:0]                     lane_elapsed;
  logic [1:0][9:0]                     lane_rtt_now;
  logic [1:0][9:0]                     lane_result;

  logic [NUM_CHAN-1:0]                 hit;
  logic [NUM_CHAN-1:0]                 crossing;
  logic [NUM_CHAN-1:0]                 later;
  logic [NUM_CHAN-1:0]                 expired;
  logic [NUM_CHAN-1:0]                 close;
  logic [NUM_CHAN-1:0]                 window_open;
  logic [NUM_CHAN-1:0]                 xoff_shown;
  logic [NUM_CHAN-1:0]                 seen;
  logic [NUM_CHAN-1:0]                 commit;
  logic [NUM_CHAN-1:0][9:0]            stamp;
  logic [NUM_CHAN-1:0][9:0]            result;

  // Reload the round trips after reset, on software clear and at a rate switch.
  // The load is repeated in the first cycle after reset because the configuration
  // registers take their reset values on the same edge.
  always_ff @(posedge clk) begin
    after_reset <= reset;
  end

  assign load_default = reset | after_reset | rtt_clear | rtt_reload;

  // Hold the calendar at XOFF until every threshold row has been computed
  always_ff @(posedge clk) begin
    if (reset) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  assign settled = (settle_count == 5'(SETTLE_CYCLES));

  // Count cycles for the round-trip stamps
  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 10'd1;
    end
  end

  // Find the stamp whose window ends this cycle
  always_ff @(posedge clk) begin
    expire_stamp <= cycle_count + 10'd1 - cfg_rtt_window;
  end

  // Register the configuration terms
  always_ff @(posedge clk) begin
    limit_q <= {2'b00, cfg_share} + {1'b0, cfg_borrow};
    share_q <= cfg_share;
    share_product <= 17'(NUM_CHAN) * {7'd0, cfg_share};
  end

  // Size the pool
  always_ff @(posedge clk) begin
    if (share_product >= 17'd1024) begin
      pool_size <= '0;
    end else begin
      pool_size <= 11'd1024 - share_product[10:0];
    end
  end

  // Reserve one skid at the largest round trip
  skid_size u_reserve_skid (
    .clk    (clk),
    .rtt    (rtt_max),
    .mode_b (mode_b),
    .skid   (reserve)
  );

  // Flag a free pool at or under the reserve
  always_ff @(posedge clk) begin
    if (pool_size > reserve) begin
      pool_threshold <= pool_size - reserve;
    end else begin
      pool_threshold <= '0;
    end
    pool_low <= (pool_used >= pool_threshold);
  end

  // Pad the tables to whole calendar rows
  always_comb begin
    rtt_padded = '0;
    count_padded = '0;
    for (int c = 0; c < NUM_CHAN; c++) begin
      rtt_padded[c] = rtt[c];
      count_padded[c] = chan_count[c];
    end
  end

  // Step the threshold scan in step with the calendar
  always_ff @(posedge clk) begin
    if (reset) begin
      scan_row <= FIRST_SCAN;
    end else if (scan_row == LAST_SLOT) begin
      scan_row <= '0;
    end else begin
      scan_row <= scan_row + SW'(1);
    end
  end

  // Read one row of round trips
  always_ff @(posedge clk) begin
    row_rtt <= rtt_padded[16 * int'(scan_row) +: 16];
    row_s1 <= scan_row;
    valid_s1 <= !load_default;
  end

  // Turn each round trip of the row into a skid
  for (genvar i = 0; i < 16; i++) begin : g_row_skid
    skid_size u_skid (
      .clk    (clk),
      .rtt    (row_rtt[i]),
      .mode_b (mode_b),
      .skid   (row_skid[i])
    );
  end

  // Derive the watermark and the share floor of each channel in the row
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if ({1'b0, row_skid[i]} < limit_q) begin
        row_wm[i] <= limit_q - {1'b0, row_skid[i]};
      end else begin
        row_wm[i] <= '0;
      end
      if ({1'b0, share_q} > row_skid[i]) begin
        row_floor[i] <= 10'(share_q - row_skid[i][9:0]);
      end else begin
        row_floor[i] <= '0;
      end
    end
  end

  // Find the largest round trip of the row in two stages of four. Each stage takes all
  // six compares at once and selects by them, instead of two levels of compare and
  // select. A tie goes to the lower index, which gives the same value.
  function automatic logic [9:0] largest_of_four(input logic [3:0][9:0] values);
    logic [3:0] wins;
    logic [9:0] largest;
    largest = '0;
    for (int q = 0; q < 4; q++) begin
      wins[q] = 1'b1;
      for (int o = 0; o < 4; o++) begin
        if (o < q) begin
          wins[q] = wins[q] && values[q] > values[o];
        end else if (o > q) begin
          wins[q] = wins[q] && values[q] >= values[o];
        end
      end
      largest = largest | ({10{wins[q]}} & values[q]);
    end
    return largest;
  endfunction

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      quad_max[q] <= largest_of_four(row_rtt[4 * q +: 4]);
    end
    row_max <= largest_of_four(quad_max);
  end

  // Carry the row number and its validity along the pipeline
  always_ff @(posedge clk) begin
    row_s2 <= row_s1;
    row_s3 <= row_s2;
    valid_s2 <= valid_s1 && !load_default;
    valid_s3 <= valid_s2 && !load_default;
  end

  // Publish the largest round trip after each whole pass read since the last reload
  assign pass_max = (row_s3 == '0 || pass_acc < row_max) ? row_max : pass_acc;

  always_ff @(posedge clk) begin
    if (load_default) begin
      rtt_max <= cfg_rtt_default;
      pass_clean <= 1'b0;
    end else if (!valid_s3) begin
      pass_clean <= 1'b0;
    end else begin
      pass_acc <= pass_max;
      if (row_s3 == '0) begin
        pass_clean <= 1'b1;
      end
      if (row_s3 == LAST_SLOT && (pass_clean || row_s3 == '0)) begin
        rtt_max <= pass_max;
      end
    end
  end

  // Select the counts of the next slot
  always_comb begin
    row_count = '0;
    for (int r = 0; r < NUM_SLOT; r++) begin
      for (int i = 0; i < 16; i++) begin
        row_count[i] = row_count[i] | ({11{next_onehot[r]}} & count_padded[16 * r + i]);
      end
    end
  end

  // Compare the row with its thresholds
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      row_xoff[i] = ({1'b0, row_count[i]} >= row_wm[i])
        || (pool_low && row_count[i] >= {1'b0, row_floor[i]});
    end
  end

  // Mark the channels that exist in the next slot
  always_comb begin
    row_present = '0;
    for (int r = 0; r < NUM_SLOT; r++) begin
      for (int i = 0; i < 16; i++) begin
        if (16 * r + i < NUM_CHAN) begin
          row_present[i] = row_present[i] | next_onehot[r];
        end
      end
    end
  end

  // Rotate the calendar
  if (NUM_SLOT > 1) begin : g_rotate
    assign next_rotated = {next_onehot[NUM_SLOT-2:0], next_onehot[NUM_SLOT-1]};
  end else begin : g_single_slot
    assign next_rotated = next_onehot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cal_slot <= '0;
      cal_xon <= '0;
      next_slot <= SW'(FIRST_NEXT);
      next_onehot <= NUM_SLOT'(1) << FIRST_NEXT;
    end else begin
      cal_slot <= next_slot;
      cal_xon <= settled ? (~row_xoff & row_present) : '0;
      if (next_slot == LAST_SLOT) begin
        next_slot <= '0;
      end else begin
        next_slot <= next_slot + SW'(1);
      end
      next_onehot <= next_rotated;
    end
  end

  // Keep the status of each channel as last shown. The status is delayed to line
  // up with the enqueue events of the measurement, so that a cell stored before an
  // XON is counted before the window closes.
  always_ff @(posedge clk) begin
    if (reset) begin
      shown_row_pipe <= '0;
    end else begin
      shown_row_pipe[0] <= next_onehot;
      for (int k = 1; k < XON_STAGES; k++) begin
        shown_row_pipe[k] <= shown_row_pipe[k - 1];
      end
    end
    shown_xoff_pipe[0] <= row_xoff;
    for (int k = 1; k < XON_STAGES; k++) begin
      shown_xoff_pipe[k] <= shown_xoff_pipe[k - 1];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHAN; c++) begin
      if (shown_row_pipe[XON_STAGES - 1][c / 16]) begin
        xoff_state[c] <= shown_xoff_pipe[XON_STAGES - 1][c % 16];
      end
    end
  end

  // Delay the enqueue events
  always_ff @(posedge clk) begin
    if (reset) begin
      evt_valid_at <= '0;
    end else begin
      evt_valid_at <= {evt_valid_at[ALIGN-1:1], enq_evt_valid};
    end
    evt_chan_at <= {evt_chan_at[ALIGN-1:1], enq_evt_chan};
  end

  assign lane_valid = evt_valid_at[ALIGN];
  assign lane_chan = evt_chan_at[ALIGN];

  if (COUNT_DELAY > 1) begin : g_before_delayed
    assign before_chan = evt_chan_at[COUNT_DELAY - 1];
  end else begin : g_before_now
    assign before_chan = enq_evt_chan;
  end

  // Find the watermark of each enqueued channel
  for (genvar l = 0; l < 2; l++) begin : g_lane
    always_ff @(posedge clk) begin
      lane_rtt[l] <= rtt_padded[enq_evt_chan[l]];
    end

    skid_size u_skid (
      .clk    (clk),
      .rtt    (lane_rtt[l]),
      .mode_b (mode_b),
      .skid   (lane_skid[l])
    );

    always_ff @(posedge clk) begin
      if ({1'b0, lane_skid[l]} < limit_q) begin
        lane_wm_pipe[l][0] <= limit_q - {1'b0, lane_skid[l]};
      end else begin
        lane_wm_pipe[l][0] <= '0;
      end
      for (int k = 1; k < WM_STAGES; k++) begin
        lane_wm_pipe[l][k] <= lane_wm_pipe[l][k - 1];
      end
    end

    assign lane_wm[l] = lane_wm_pipe[l][WM_STAGES - 1];

    // Take the count of the channel before and after its cells
    always_ff @(posedge clk) begin
      lane_before[l][0] <= count_padded[before_chan[l]];
      lane_after[l][0] <= count_padded[evt_chan_at[COUNT_DELAY][l]];
      for (int k = 1; k < BEFORE_STAGES; k++) begin
        lane_before[l][k] <= lane_before[l][k - 1];
      end
      for (int k = 1; k < AFTER_STAGES; k++) begin
        lane_after[l][k] <= lane_after[l][k - 1];
      end
    end

    assign lane_cross[l] = lane_valid[l]
      && {1'b0, lane_after[l][AFTER_STAGES - 1]} >= lane_wm[l]
      && {1'b0, lane_before[l][BEFORE_STAGES - 1]} < lane_wm[l];

    // Select the stamp a cycle ahead, bypassing a window that opens meanwhile
    always_ff @(posedge clk) begin
      if (crossing[evt_chan_at[ALIGN - 1][l]]) begin
        lane_stamp[l] <= cycle_count;
      end else begin
        lane_stamp[l] <= stamp[evt_chan_at[ALIGN - 1][l]];
      end
    end

    // Measure the cell and keep the larger of it and the current round trip
    assign lane_elapsed[l] = cycle_count - lane_stamp[l];
    assign lane_rtt_now[l] = rtt[lane_chan[l]];
    assign lane_result[l] = (lane_elapsed[l] > lane_rtt_now[l]) ? lane_elapsed[l] : lane_rtt_now[l];
  end

  // Open, extend and close the measurement windows. The calendar evaluates a row
  // only once a rotation, so a window waits for the channel to be shown XOFF
  // before an XON can close it.
  always_comb begin
    for (int c = 0; c < NUM_CHAN; c++) begin
      hit[c] = (lane_valid[0] && lane_chan[0] == CW'(c)) || (lane_valid[1] && lane_chan[1] == CW'(c));
      expired[c] = (stamp[c] == expire_stamp);
      close[c] = window_open[c] && ((xoff_shown[c] && !xoff_state[c]) || expired[c]);
      later[c] = window_open[c] && hit[c];
      crossing[c] = settled && !window_open[c]
        && ((lane_cross[0] && lane_chan[0] == CW'(c)) || (lane_cross[1] && lane_chan[1] == CW'(c)));
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHAN; c++) begin
      if (load_default) begin
        window_open[c] <= 1'b0;
        seen[c] <= 1'b0;
        commit[c] <= 1'b0;
      end else begin
        commit[c] <= close[c] && (seen[c] || later[c]);
        if (close[c]) begin
          window_open[c] <= 1'b0;
        end else if (crossing[c]) begin
          window_open[c] <= 1'b1;
        end
        if (later[c]) begin
          seen[c] <= 1'b1;
        end else if (crossing[c]) begin
          seen[c] <= 1'b0;
        end
        if (crossing[c]) begin
          xoff_shown[c] <= 1'b0;
        end else if (window_open[c] && xoff_state[c]) begin
          xoff_shown[c] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHAN; c++) begin
      if (crossing[c]) begin
        stamp[c] <= cycle_count;
      end
      if (later[c]) begin
        if (lane_valid[0] && lane_chan[0] == CW'(c)) begin
          result[c] <= lane_result[0];
        end else begin
          result[c] <= lane_result[1];
        end
      end
    end
  end

  // Take the measurement of a closed window. Its result already holds the larger
  // of the measurement and the round trip, which only a reload can change meanwhile.
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHAN; c++) begin
      if (load_default) begin
        rtt[c] <= cfg_rtt_default;
      end else if (commit[c]) begin
        rtt[c] <= result[c];
      end
    end
  end

  // Show the selected round trip
  always_ff @(posedge clk) begin
    if (int'(rtt_rd_chan) < NUM_CHAN) begin
      rtt_rd_value <= rtt_padded[rtt_rd_chan];
    end else begin
      rtt_rd_value <= '0;
    end
  end

  // Check the XOFF latency of every channel. A crossing enqueued at cycle T, whose
  // count stays at or over that watermark from T + COUNT_DELAY while the watermark
  // holds, must show XOFF in the channel's slot by T + 8. The last slot of the
  // channel that ends by then is checked. The check runs over whole vectors in one
  // block, because a simulator in use shares the history of $past between
  // generate copies.
  logic [NUM_CHAN-1:0]                 check_cross;
  logic [NUM_CHAN-1:0][11:0]           check_wm;

  always_comb begin
    for (int c = 0; c < NUM_CHAN; c++) begin
      check_cross[c] = (lane_cross[0] && lane_chan[0] == CW'(c)) || (lane_cross[1] && lane_chan[1] == CW'(c));
      check_wm[c] = (lane_cross[0] && lane_chan[0] == CW'(c)) ? lane_wm[0] : lane_wm[1];
    end
  end

  function automatic logic crossed(input logic [NUM_CHAN-1:0] flags, input int c);
    return |(flags & (NUM_CHAN'(1) << c));
  endfunction

  function automatic logic held(input logic [NUM_CHAN-1:0][10:0] count, input logic [NUM_CHAN-1:0][11:0] wm,
                                input int c);
    return {1'b0, count[c]} >= wm[c];
  endfunction

  function automatic logic steady(input logic [NUM_CHAN-1:0][9:0] earlier, input logic [NUM_CHAN-1:0][9:0] now,
                                  input int c);
    return earlier[c] == now[c];
  endfunction

  function automatic logic shown_xoff(input logic [SW-1:0] slot, input logic [15:0] xon, input int c, input int back);
    return back < NUM_SLOT && int'(slot) == c / 16 && !xon[c % 16];
  endfunction

  localparam int HOLD = 8 - COUNT_DELAY;

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHAN; c++) begin
      if (!reset && $past(!reset, 10) && crossed($past(check_cross, 8 - ALIGN), c)
          && steady($past(rtt, 10), rtt, c) && steady($past(rtt, 6), rtt, c)
          && $past(limit_q, 10) == limit_q && $past(mode_b, 10) == mode_b
          && held($past(chan_count, 1), $past(check_wm, 8 - ALIGN), c)
          && held($past(chan_count, 2), $past(check_wm, 8 - ALIGN), c)
          && held($past(chan_count, 3), $past(check_wm, 8 - ALIGN), c)
          && held($past(chan_count, 4), $past(check_wm, 8 - ALIGN), c)
          && held($past(chan_count, 5), $past(check_wm, 8 - ALIGN), c)
          && held($past(chan_count, 6), $past(check_wm, 8 - ALIGN), c)
          && (HOLD < 7 || held($past(chan_count, 7), $past(check_wm, 8 - ALIGN), c))) begin
        assert (shown_xoff(cal_slot, cal_xon, c, 0)
            || shown_xoff($past(cal_slot, 1), $past(cal_xon, 1), c, 1)
            || shown_xoff($past(cal_slot, 2), $past(cal_xon, 2), c, 2)
            || shown_xoff($past(cal_slot, 3), $past(cal_xon, 3), c, 3)
            || shown_xoff($past(cal_slot, 4), $past(cal_xon, 4), c, 4)
            || shown_xoff($past(cal_slot, 5), $past(cal_xon, 5), c, 5))
          else $error("flow_control: channel %0d not XOFF at the calendar 8 cycles after its crossing", c);
      end
    end
  end

endmodule
