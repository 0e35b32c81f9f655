// Linked-list cell store

module linked_list #(
  parameter int NUM_CHAN = 64,
  localparam int CW = $clog2(NUM_CHAN)
) (
  input  logic                       clk,
  input  logic                       reset,

  // cutter
  input  logic [1:0]                 cut_valid,
  input  logic [1:0]                 cut_mark,
  input  logic [1:0][CW-1:0]         cut_chan,
  input  logic [1:0]                 cut_sop,
  input  logic [1:0]                 cut_eop,
  input  logic [1:0]                 cut_err,
  input  logic [1:0][5:0]            cut_bytes,
  input  logic [1:0][255:0]          cut_data,
  output logic                       enq_ready,

  // configuration
  input  logic [9:0]                 cfg_share,
  input  logic [10:0]                cfg_borrow,
  input  logic                       config_hold,

  // queue manager
  output logic                       qm_valid,
  input  logic                       qm_ready,
  output logic [511:0]               qm_data,
  output logic [CW-1:0]              qm_chan,
  output logic                       qm_sop,
  output logic                       qm_eop,
  output logic [5:0]                 qm_bytes,
  output logic                       qm_err,

  // flow control
  output logic [NUM_CHAN-1:0][10:0]  chan_count,
  output logic [10:0]                pool_used,
  output logic [1:0]                 enq_evt_valid,
  output logic [1:0][CW-1:0]         enq_evt_chan,

  // counters
  output logic [1:0]                 evt_cells_in,
  output logic [1:0]                 evt_cells_drop,
  output logic [1:0]                 evt_cells_out,
  output logic                       evt_packets_out,
  output logic                       store_empty
);

  logic [1:0][NUM_CHAN-1:0] enq_select;
  logic [1:0]           enq_has_tail;
  logic [1:0][3:0]      enq_share_room;
  logic [1:0][3:0]      enq_limit_room;
  logic [1:0][CW-1:0]   update_chan;
  logic [1:0][NUM_CHAN-1:0] update_select;
  logic [1:0][NUM_CHAN-1:0] store_select;
  logic [NUM_CHAN-1:0]  commit_select;
  logic [1:0][9:0]      enq_tail;
  logic [1:0][8:0]      enq_tail_flags;
  logic [1:0]           update_store;
  logic [1:0][9:0]      update_addr;
  logic [1:0][8:0]      update_tail_flags;
  logic [1:0][8:0]      update_prev_flags;
  logic [5:0]           pool_room;
  logic [3:0]           prefetch_valid;
  logic [3:0][7:0]      prefetch_index;
  logic [3:0]           alloc_take;
  logic [3:0]           bank_stocked;
  logic [NUM_CHAN-1:0]  release_one;
  logic [NUM_CHAN-1:0]  release_two;
  logic                 enqueue_idle;
  logic                 dequeue_idle;
  logic [1:0]           release_valid;
  logic [1:0][9:0]      release_addr;
  logic [NUM_CHAN-1:0]  chan_ready;
  logic                 commit_valid;
  logic [CW-1:0]        commit_chan;
  logic                 commit_pair;
  logic [9:0]           commit_head;
  logic [9:0]           commit_second;
  logic [8:0]           commit_head_flags;
  logic [8:0]           commit_second_flags;
  logic                 commit_refill_valid;
  logic                 commit_refill_position;
  logic                 commit_refill_follow;
  logic [9:0]           commit_refill_addr;
  logic [1:0]           refill_valid;
  logic [1:0][CW-1:0]   refill_chan;
  logic [1:0]           refill_position;
  logic [1:0][8:0]      refill_flags;
  logic [1:0][9:0]      refill_next;
  logic [3:0]           bank_read_next;
  logic [3:0]           bank_read_valid;
  logic [3:0][7:0]      bank_read_index;
  logic [3:0][255:0]    bank_read_data;
  logic [3:0]           bank_write_valid;
  logic [3:0][7:0]      bank_write_index;
  logic [3:0][255:0]    bank_write_data;
  logic [3:0]           link_read_valid;
  logic [3:0][7:0]      link_read_index;
  logic [3:0][31:0]     link_read_data;
  logic [3:0]           link_write_valid;
  logic [3:0][7:0]      link_write_index;
  logic [3:0][31:0]     link_write_data;

  enqueue #(
    .NUM_CHAN (NUM_CHAN)
  ) u_enqueue (
    .clk                  (clk),
    .reset                (reset),
    .cut_valid            (cut_valid),
    .cut_mark             (cut_mark),
    .cut_chan             (cut_chan),
    .cut_sop              (cut_sop),
    .cut_eop              (cut_eop),
    .cut_err              (cut_err),
    .cut_bytes            (cut_bytes),
    .cut_data             (cut_data),
    .enq_ready            (enq_ready),
    .config_hold          (config_hold),
    .enq_select           (enq_select),
    .update_chan          (update_chan),
    .update_select        (update_select),
    .store_select         (store_select),
    .enq_has_tail         (enq_has_tail),
    .enq_tail             (enq_tail),
    .enq_tail_flags       (enq_tail_flags),
    .enq_share_room       (enq_share_room),
    .enq_limit_room       (enq_limit_room),
    .update_store         (update_store),
    .update_addr          (update_addr),
    .update_tail_flags    (update_tail_flags),
    .update_prev_flags    (update_prev_flags),
    .pool_room            (pool_room),
    .prefetch_valid       (prefetch_valid),
    .prefetch_index       (prefetch_index),
    .alloc_take           (alloc_take),
    .bank_stocked         (bank_stocked),
    .bank_read_next       (bank_read_next),
    .bank_write_valid     (bank_write_valid),
    .bank_write_index     (bank_write_index),
    .bank_write_data      (bank_write_data),
    .link_write_valid     (link_write_valid),
    .link_write_index     (link_write_index),
    .link_write_data      (link_write_data),
    .enq_evt_valid        (enq_evt_valid),
    .enq_evt_chan         (enq_evt_chan),
    .evt_cells_in         (evt_cells_in),
    .evt_cells_drop       (evt_cells_drop),
    .enqueue_idle         (enqueue_idle)
  );

  free_list u_free_list (
    .clk            (clk),
    .reset          (reset),
    .prefetch_valid (prefetch_valid),
    .prefetch_index (prefetch_index),
    .alloc_take     (alloc_take),
    .bank_stocked   (bank_stocked),
    .release_valid  (release_valid),
    .release_addr   (release_addr)
  );

  vfifo_manager #(
    .NUM_CHAN (NUM_CHAN)
  ) u_vfifo_manager (
    .clk                    (clk),
    .reset                  (reset),
    .cfg_share              (cfg_share),
    .cfg_borrow             (cfg_borrow),
    .enq_select             (enq_select),
    .enq_has_tail           (enq_has_tail),
    .enq_tail               (enq_tail),
    .enq_tail_flags         (enq_tail_flags),
    .enq_share_room         (enq_share_room),
    .enq_limit_room         (enq_limit_room),
    .update_chan            (update_chan),
    .update_select          (update_select),
    .store_select           (store_select),
    .update_store           (update_store),
    .update_addr            (update_addr),
    .update_tail_flags      (update_tail_flags),
    .update_prev_flags      (update_prev_flags),
    .pool_room              (pool_room),
    .commit_valid           (commit_valid),
    .commit_chan            (commit_chan),
    .commit_select          (commit_select),
    .commit_pair            (commit_pair),
    .commit_head            (commit_head),
    .commit_second          (commit_second),
    .commit_head_flags      (commit_head_flags),
    .commit_second_flags    (commit_second_flags),
    .commit_refill_valid    (commit_refill_valid),
    .commit_refill_position (commit_refill_position),
    .commit_refill_follow   (commit_refill_follow),
    .commit_refill_addr     (commit_refill_addr),
    .refill_valid           (refill_valid),
    .refill_chan            (refill_chan),
    .refill_position        (refill_position),
    .refill_flags           (refill_flags),
    .refill_next            (refill_next),
    .release_one            (release_one),
    .release_two            (release_two),
    .enqueue_idle           (enqueue_idle),
    .dequeue_idle           (dequeue_idle),
    .chan_ready             (chan_ready),
    .chan_count             (chan_count),
    .pool_used              (pool_used),
    .store_empty            (store_empty)
  );

  dequeue #(
    .NUM_CHAN (NUM_CHAN)
  ) u_dequeue (
    .clk                    (clk),
    .reset                  (reset),
    .chan_ready             (chan_ready),
    .commit_valid           (commit_valid),
    .commit_chan            (commit_chan),
    .commit_select          (commit_select),
    .commit_pair            (commit_pair),
    .commit_head            (commit_head),
    .commit_second          (commit_second),
    .commit_head_flags      (commit_head_flags),
    .commit_second_flags    (commit_second_flags),
    .commit_refill_valid    (commit_refill_valid),
    .commit_refill_position (commit_refill_position),
    .commit_refill_follow   (commit_refill_follow),
    .commit_refill_addr     (commit_refill_addr),
    .refill_valid           (refill_valid),
    .refill_chan            (refill_chan),
    .refill_position        (refill_position),
    .refill_flags           (refill_flags),
    .refill_next            (refill_next),
    .release_valid          (release_valid),
    .release_addr           (release_addr),
    .release_one            (release_one),
    .release_two            (release_two),
    .dequeue_idle           (dequeue_idle),
    .bank_read_next         (bank_read_next),
    .bank_read_valid        (bank_read_valid),
    .bank_read_index        (bank_read_index),
    .bank_read_data         (bank_read_data),
    .link_read_valid        (link_read_valid),
    .link_read_index        (link_read_index),
    .link_write_busy        (link_write_valid),
    .link_read_data         (link_read_data),
    .qm_valid               (qm_valid),
    .qm_ready               (qm_ready),
    .qm_data                (qm_data),
    .qm_chan                (qm_chan),
    .qm_sop                 (qm_sop),
    .qm_eop                 (qm_eop),
    .qm_bytes               (qm_bytes),
    .qm_err                 (qm_err),
    .evt_cells_out          (evt_cells_out),
    .evt_packets_out        (evt_packets_out)
  );

  // Banks: dequeue reads are announced a cycle ahead, so enqueue never meets them
  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_bank_256x256 u_bank (
      .clk          (clk),
      .enable       (bank_read_valid[b] || bank_write_valid[b]),
      .write_enable (bank_write_valid[b] && !bank_read_valid[b]),
      .address      (bank_read_valid[b] ? bank_read_index[b] : bank_write_index[b]),
      .write_data   (bank_write_data[b]),
      .read_data    (bank_read_data[b])
    );

    bank_read_or_write : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !(bank_read_valid[b] && bank_write_valid[b]));
  end

  // Link memories: an enqueue write takes the cycle and the read waits
  for (genvar m = 0; m < 4; m++) begin : g_link
    sram_link_256x32 u_link (
      .clk          (clk),
      .enable       (link_read_valid[m] || link_write_valid[m]),
      .write_enable (link_write_valid[m]),
      .address      (link_write_valid[m] ? link_write_index[m] : link_read_index[m]),
      .write_data   (link_write_data[m]),
      .read_data    (link_read_data[m])
    );
  end

endmodule
