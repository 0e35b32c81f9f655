// Interlaken receive buffer

module ilkrx #(
  parameter int NUM_CHAN = 16,
  localparam int CW = $clog2(NUM_CHAN),
  localparam int SW = (NUM_CHAN > 16) ? $clog2((NUM_CHAN + 15) / 16) : 1
) (
  // PCS rx bundle
  input  logic          rx_clk_a,
  input  logic          rx_clk_b,
  input  logic          rx_rst_n,
  input  logic          rx_valid,
  input  logic [511:0]  rx_data,
  input  logic [7:0]    rx_ctrl,
  input  logic [7:0]    rx_err,

  // queue manager
  output logic          qm_valid,
  input  logic          qm_ready,
  output logic [511:0]  qm_data,
  output logic [CW-1:0] qm_chan,
  output logic          qm_sop,
  output logic          qm_eop,
  output logic [5:0]    qm_bytes,
  output logic          qm_err,

  // calendar
  output logic [15:0]   cal_xon,
  output logic [SW-1:0] cal_slot,

  // APB
  input  logic          apb_clk,
  input  logic          apb_rst_n,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  input  logic [3:0]    apb_pstrb,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  output logic          apb_irq,

  // core clock and test
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_clk,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  logic core_clk_g;
  logic apb_clk_g;
  logic rx_clk_g;

  logic core_reset;
  logic rx_reset;
  logic apb_reset;
  logic rx_in_reset_c;
  logic apb_in_reset_c;
  logic all_in_reset_c;
  logic interlock_clear_c;
  logic core_in_reset_r;
  logic core_in_reset_a;

  logic       rate_switch_req;
  logic       rate_switch_sel;
  logic       rate_sel_c;
  logic [1:0] rate_active_c;

  logic         eb_valid;
  logic         eb_ready;
  logic [511:0] eb_data;
  logic [7:0]   eb_ctrl;
  logic [7:0]   eb_err;
  logic         rx_reset_seen;
  logic [15:0]  rx_drop_count;

  logic                      seg_valid;
  logic                      seg_ready;
  logic [511:0]              seg_data;
  logic [2:0]                seg_run0_first;
  logic [3:0]                seg_run0_words;
  logic [2:0]                seg_run1_first;
  logic [3:0]                seg_run1_words;
  logic                      seg_close0;
  logic                      seg_close0_eop;
  logic                      seg_close0_err;
  logic [3:0]                seg_close0_last;
  logic [1:0]                seg_mark;
  logic [1:0][CW-1:0] seg_mark_chan;
  logic                      seg_open;
  logic                      seg_open_sop;
  logic [CW-1:0]      seg_open_chan;
  logic                      seg_close1;
  logic                      seg_close1_eop;
  logic                      seg_close1_err;
  logic [3:0]                seg_close1_last;

  logic [1:0]                cut_valid;
  logic [1:0]                cut_mark;
  logic [1:0][CW-1:0] cut_chan;
  logic [1:0]                cut_sop;
  logic [1:0]                cut_eop;
  logic [1:0]                cut_err;
  logic [1:0][5:0]           cut_bytes;
  logic [1:0][255:0]         cut_data;
  logic                      enq_ready;

  logic [3:0] evt_crc_err;
  logic [3:0] evt_proto_err;
  logic [3:0] evt_pcs_err;
  logic [3:0] evt_bursts;
  logic [1:0] evt_cells_in;
  logic [1:0] evt_cells_drop;
  logic [1:0] evt_cells_out;
  logic       evt_packets_out;
  logic       store_empty;

  logic [NUM_CHAN-1:0][10:0] chan_count;
  logic [10:0]               pool_used;
  logic [1:0]                enq_evt_valid;
  logic [1:0][CW-1:0] enq_evt_chan;

  logic [9:0]           cfg_share;
  logic [10:0]          cfg_borrow;
  logic [9:0]           cfg_rtt_default;
  logic [9:0]           cfg_rtt_window;
  logic                 config_hold;
  logic                 mode_b;
  logic                 rtt_reload;
  logic                 rtt_clear;
  logic [CW-1:0] rtt_rd_chan;
  logic [9:0]           rtt_rd_value;
  logic [9:0]           rtt_max;
  logic [10:0]          reserve;

  logic        reg_req;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_strb;
  logic        reg_write;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_slverr;
  logic        reg_irq;

  // Domain clocks with test muxes
  clock_mux_cell u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk_g)
  );

  clock_mux_cell u_apb_clock_mux (
    .clk       (apb_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (apb_clk_g)
  );

  rx_clock_mux u_rx_clock_mux (
    .rx_clk_a        (rx_clk_a),
    .rx_clk_b        (rx_clk_b),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .core_clk_g      (core_clk_g),
    .all_in_reset_c  (all_in_reset_c),
    .interlock_clear_c (interlock_clear_c),
    .rate_switch_req (rate_switch_req),
    .rate_switch_sel (rate_switch_sel),
    .rx_clk_g        (rx_clk_g),
    .rate_sel_c      (rate_sel_c),
    .rate_active_c   (rate_active_c)
  );

  // Resets and their handshake
  reset_control u_reset_control (
    .core_clk        (core_clk_g),
    .rx_clk          (rx_clk_g),
    .apb_clk         (apb_clk_g),
    .core_rst_n      (core_rst_n),
    .rx_rst_n        (rx_rst_n),
    .apb_rst_n       (apb_rst_n),
    .scan_mode       (scan_mode),
    .core_reset      (core_reset),
    .rx_reset        (rx_reset),
    .apb_reset       (apb_reset),
    .rx_in_reset_c   (rx_in_reset_c),
    .apb_in_reset_c  (apb_in_reset_c),
    .all_in_reset_c  (all_in_reset_c),
    .interlock_clear_c (interlock_clear_c),
    .core_in_reset_r (core_in_reset_r),
    .core_in_reset_a (core_in_reset_a)
  );

  // Elastic buffer
  elastic_buffer u_elastic_buffer (
    .rx_clk          (rx_clk_g),
    .rx_reset        (rx_reset),
    .core_in_reset_r (core_in_reset_r),
    .scan_en         (scan_en),
    .rx_valid        (rx_valid),
    .rx_data         (rx_data),
    .rx_ctrl         (rx_ctrl),
    .rx_err          (rx_err),
    .core_clk        (core_clk_g),
    .core_reset      (core_reset),
    .rx_in_reset_c   (rx_in_reset_c),
    .eb_valid        (eb_valid),
    .eb_data         (eb_data),
    .eb_ctrl         (eb_ctrl),
    .eb_err          (eb_err),
    .eb_ready        (eb_ready),
    .rx_reset_seen   (rx_reset_seen),
    .rx_drop_count   (rx_drop_count)
  );

  // Parser and cutter
  burst_parser #(
    .NUM_CHAN (NUM_CHAN)
  ) u_burst_parser (
    .clk             (core_clk_g),
    .reset           (core_reset),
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

  cell_cutter #(
    .NUM_CHAN (NUM_CHAN)
  ) u_cell_cutter (
    .clk             (core_clk_g),
    .reset           (core_reset),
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

  // Cell store
  linked_list #(
    .NUM_CHAN (NUM_CHAN)
  ) u_linked_list (
    .clk             (core_clk_g),
    .reset           (core_reset),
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
    .config_hold     (config_hold),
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

  // Flow control and calendar
  flow_control #(
    .NUM_CHAN (NUM_CHAN)
  ) u_flow_control (
    .clk             (core_clk_g),
    .reset           (core_reset),
    .chan_count      (chan_count),
    .pool_used       (pool_used),
    .enq_evt_valid   (enq_evt_valid),
    .enq_evt_chan    (enq_evt_chan),
    .cfg_share       (cfg_share),
    .cfg_borrow      (cfg_borrow),
    .cfg_rtt_default (cfg_rtt_default),
    .cfg_rtt_window  (cfg_rtt_window),
    .mode_b          (mode_b),
    .rtt_reload      (rtt_reload),
    .rtt_clear       (rtt_clear),
    .rtt_rd_chan     (rtt_rd_chan),
    .rtt_rd_value    (rtt_rd_value),
    .rtt_max         (rtt_max),
    .reserve         (reserve),
    .cal_xon         (cal_xon),
    .cal_slot        (cal_slot)
  );

  // Registers
  apb_slave u_apb_slave (
    .clk             (apb_clk_g),
    .reset           (apb_reset),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .core_in_reset_a (core_in_reset_a),
    .reg_req         (reg_req),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_strb        (reg_strb),
    .reg_write       (reg_write),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_slverr      (reg_slverr),
    .reg_irq         (reg_irq)
  );

  core_regs #(
    .NUM_CHAN (NUM_CHAN)
  ) u_core_regs (
    .clk             (core_clk_g),
    .reset           (core_reset),
    .reg_req         (reg_req),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_strb        (reg_strb),
    .reg_write       (reg_write),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_slverr      (reg_slverr),
    .reg_irq         (reg_irq),
    .evt_crc_err     (evt_crc_err),
    .evt_proto_err   (evt_proto_err),
    .evt_pcs_err     (evt_pcs_err),
    .evt_bursts      (evt_bursts),
    .evt_cells_in    (evt_cells_in),
    .evt_cells_drop  (evt_cells_drop),
    .evt_cells_out   (evt_cells_out),
    .evt_packets_out (evt_packets_out),
    .rx_drop_count   (rx_drop_count),
    .store_empty     (store_empty),
    .pool_used       (pool_used),
    .cfg_share       (cfg_share),
    .cfg_borrow      (cfg_borrow),
    .cfg_rtt_default (cfg_rtt_default),
    .cfg_rtt_window  (cfg_rtt_window),
    .config_hold     (config_hold),
    .mode_b          (mode_b),
    .rtt_reload      (rtt_reload),
    .rtt_clear       (rtt_clear),
    .rtt_rd_chan     (rtt_rd_chan),
    .rtt_rd_value    (rtt_rd_value),
    .rtt_max         (rtt_max),
    .reserve         (reserve),
    .rate_switch_req (rate_switch_req),
    .rate_switch_sel (rate_switch_sel),
    .rate_sel_c      (rate_sel_c),
    .rate_active_c   (rate_active_c),
    .rx_in_reset_c   (rx_in_reset_c)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
