// Store and calendar probes

// XOFF latency, measured from the enqueue of the crossing cell
module xoff_latency_probe #(
  parameter int NUM_CHAN = 16,
  localparam int CW = $clog2(NUM_CHAN),
  localparam int SW = (NUM_CHAN > 16) ? $clog2((NUM_CHAN + 15) / 16) : 1
) (
  input logic                      clk,
  input logic                      reset,
  input logic [NUM_CHAN-1:0][10:0] chan_count,
  input logic [1:0]                enq_evt_valid,
  input logic [1:0][CW-1:0]        enq_evt_chan,
  input logic [9:0]                cfg_share,
  input logic [10:0]               cfg_borrow,
  input logic                      mode_b,
  input logic [NUM_CHAN-1:0][9:0]  rtt,
  input logic [NUM_CHAN-1:0]       check_cross,
  input logic [15:0]               cal_xon,
  input logic [SW-1:0]             cal_slot
);

  localparam int LIMIT = 8;

  // A threshold reaches the compare within NUM_SLOT + 4 cycles of a change, so
  // a crossing is judged only on a watermark that has held that long and more.
  localparam int SETTLED = (NUM_CHAN + 15) / 16 + 8;

  longint cycle;
  bit     armed;
  int     watermark[NUM_CHAN];
  int     count_before[NUM_CHAN];
  longint watermark_since[NUM_CHAN];
  longint last_enqueue[NUM_CHAN];
  bit     pending[NUM_CHAN];
  longint pending_cycle[NUM_CHAN];
  int     pending_watermark[NUM_CHAN];

  initial begin
    ilkrx_probe_pkg::flow_bound = 1'b1;
  end

  // Watermark of a channel from the thresholds rule
  function automatic int watermark_of(int chan);
    int skid;
    int limit;
    limit = int'(cfg_share) + int'(cfg_borrow);
    skid = mode_b ? (5 * int'(rtt[chan]) + 7) / 8 : (5 * int'(rtt[chan]) + 3) / 4;
    return limit > skid ? limit - skid : 0;
  endfunction

  function automatic bit shown_xoff(int chan);
    return int'(cal_slot) == chan / 16 && !cal_xon[chan % 16];
  endfunction

  always @(posedge clk) begin
    int level;
    int mark;
    if (reset !== 1'b0) begin
      armed = 1'b0;
      for (int c = 0; c < NUM_CHAN; c++) begin
        pending[c] = 1'b0;
        last_enqueue[c] = -1;
      end
    end else begin
      for (int c = 0; c < NUM_CHAN; c++) begin
        level = int'(chan_count[c]);
        mark = watermark_of(c);
        if (!armed || mark != watermark[c])
          watermark_since[c] = cycle;

        // Judge a pending crossing against the calendar of this cycle
        if (pending[c]) begin
          if (level < pending_watermark[c] || mark != pending_watermark[c]) begin
            pending[c] = 1'b0;
            ilkrx_probe_pkg::xoff_unjudged++;
          end else if (shown_xoff(c)) begin
            pending[c] = 1'b0;
            ilkrx_probe_pkg::xoff_checked++;
            if (cycle - pending_cycle[c] > longint'(ilkrx_probe_pkg::xoff_worst))
              ilkrx_probe_pkg::xoff_worst = int'(cycle - pending_cycle[c]);
          end else if (cycle - pending_cycle[c] >= longint'(LIMIT)) begin
            pending[c] = 1'b0;
            ilkrx_probe_pkg::xoff_checked++;
            ilkrx_probe_pkg::xoff_late++;
            ilkrx_probe_pkg::errors++;
            $display("[%t] ERROR channel %0d: XOFF latency over %0d cycles, no XOFF at the calendar in the %0d cycles after the crossing cell's enqueue (count %0d, watermark %0d)",
                     $realtime, c, LIMIT, LIMIT, level, pending_watermark[c]);
          end
        end

        // A count that reaches a settled watermark marks its channel's last enqueue
        if (armed && count_before[c] < mark && level >= mark && !pending[c]) begin
          if (last_enqueue[c] < 0 || cycle - watermark_since[c] < longint'(SETTLED)) begin
            ilkrx_probe_pkg::xoff_unjudged++;
          end else begin
            pending[c] = 1'b1;
            pending_cycle[c] = last_enqueue[c];
            pending_watermark[c] = mark;
            if (shown_xoff(c)) begin
              pending[c] = 1'b0;
              ilkrx_probe_pkg::xoff_checked++;
              if (cycle - pending_cycle[c] > longint'(ilkrx_probe_pkg::xoff_worst))
                ilkrx_probe_pkg::xoff_worst = int'(cycle - pending_cycle[c]);
            end
          end
        end

        count_before[c] = level;
        watermark[c] = mark;
      end

      // Note this cycle's enqueues and the crossings that flow control detects itself
      for (int s = 0; s < 2; s++)
        if (enq_evt_valid[s])
          last_enqueue[int'(enq_evt_chan[s])] = cycle;
      ilkrx_probe_pkg::assertion_crossings += longint'($countones(check_cross));
      armed = 1'b1;
    end
    cycle++;
  end

endmodule

// Hazard R3: two tails in one link memory, so the second cell waits
module link_wait_probe (
  input logic clk,
  input logic reset,
  input logic link_conflict,
  input logic second_wait
);

  initial begin
    ilkrx_probe_pkg::enqueue_bound = 1'b1;
  end

  always @(posedge clk)
    if (reset === 1'b0 && link_conflict === 1'b1 && second_wait === 1'b1)
      ilkrx_probe_pkg::link_waits++;

endmodule

// Hazard R4: enqueue and dequeue update one channel in one cycle
module table_meet_probe #(
  parameter int NUM_CHAN = 16
) (
  input logic                     clk,
  input logic                     reset,
  input logic [NUM_CHAN-1:0]      commit_select,
  input logic [1:0][NUM_CHAN-1:0] store_select,
  input logic [10:0]              commit_count,
  input logic                     commit_pair
);

  initial begin
    ilkrx_probe_pkg::table_bound = 1'b1;
  end

  always @(posedge clk)
    if (reset === 1'b0 && (commit_select & (store_select[0] | store_select[1])) != '0) begin
      ilkrx_probe_pkg::table_meets++;
      if (commit_count == (commit_pair ? 11'd2 : 11'd1))
        ilkrx_probe_pkg::table_meets_emptied++;
    end

endmodule

// First cells written to their predecessor's bank, those among them that waited in the
// second slot, and pairs read from one bank in two cycles
module tail_bank_probe (
  input logic            clk,
  input logic            reset,
  input logic            second_held,
  input logic [1:0]      link_valid,
  input logic [1:0][9:0] link_addr,
  input logic [1:0][9:0] data_addr
);

  logic [1:0] held_before;

  initial begin
    ilkrx_probe_pkg::tail_bank_bound = 1'b1;
  end

  // A store is written a cycle after its decision, which comes a cycle after the wait
  always @(posedge clk) begin
    if (reset === 1'b0 && link_valid[0] === 1'b1 && link_addr[0][9:8] == data_addr[0][9:8]) begin
      ilkrx_probe_pkg::tail_bank_stores++;
      if (held_before[1])
        ilkrx_probe_pkg::tail_bank_after_wait++;
    end
    held_before <= {held_before[0], reset === 1'b0 && second_held === 1'b1};
  end

endmodule

module split_read_probe (
  input logic clk,
  input logic reset,
  input logic split_phase
);

  always @(posedge clk)
    if (reset === 1'b0 && split_phase === 1'b1)
      ilkrx_probe_pkg::split_reads++;

endmodule

// Bind the probes. Only the project's own RTL runs compile this file, because
// sign-off also runs the bench on netlists, where these names are gone.
bind flow_control xoff_latency_probe #(
  .NUM_CHAN (NUM_CHAN)
) u_xoff_latency_probe (
  .clk           (clk),
  .reset         (reset),
  .chan_count    (chan_count),
  .enq_evt_valid (enq_evt_valid),
  .enq_evt_chan  (enq_evt_chan),
  .cfg_share     (cfg_share),
  .cfg_borrow    (cfg_borrow),
  .mode_b        (mode_b),
  .rtt           (rtt),
  .check_cross   (check_cross),
  .cal_xon       (cal_xon),
  .cal_slot      (cal_slot)
);

bind enqueue link_wait_probe u_link_wait_probe (
  .clk           (clk),
  .reset         (reset),
  .link_conflict (link_conflict),
  .second_wait   (second_wait)
);

bind vfifo_manager table_meet_probe #(
  .NUM_CHAN (NUM_CHAN)
) u_table_meet_probe (
  .clk           (clk),
  .reset         (reset),
  .commit_select (commit_select),
  .store_select  (store_select),
  .commit_count  (commit_count),
  .commit_pair   (commit_pair)
);

bind enqueue tail_bank_probe u_tail_bank_probe (
  .clk         (clk),
  .reset       (reset),
  .second_held (queue_valid[1] && second_wait && !first_wait),
  .link_valid  (link_valid),
  .link_addr   (link_addr),
  .data_addr   (data_addr)
);

bind dequeue split_read_probe u_split_read_probe (
  .clk         (clk),
  .reset       (reset),
  .split_phase (split_phase)
);
