// Core register block

module core_regs #(
  parameter int NUM_CHAN = 64,
  localparam int CW = $clog2(NUM_CHAN)
) (
  input  logic          clk,
  input  logic          reset,

  // access from the APB domain
  input  logic          reg_req,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  input  logic [3:0]    reg_strb,
  input  logic          reg_write,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  output logic          reg_slverr,
  output logic          reg_irq,

  // events
  input  logic [3:0]    evt_crc_err,
  input  logic [3:0]    evt_proto_err,
  input  logic [3:0]    evt_pcs_err,
  input  logic [3:0]    evt_bursts,
  input  logic [1:0]    evt_cells_in,
  input  logic [1:0]    evt_cells_drop,
  input  logic [1:0]    evt_cells_out,
  input  logic          evt_packets_out,
  input  logic [15:0]   rx_drop_count,
  input  logic          store_empty,
  input  logic [10:0]   pool_used,

  // flow control
  output logic [9:0]    cfg_share,
  output logic [10:0]   cfg_borrow,
  output logic [9:0]    cfg_rtt_default,
  output logic [9:0]    cfg_rtt_window,
  output logic          config_hold,
  output logic          mode_b,
  output logic          rtt_reload,
  output logic          rtt_clear,
  output logic [CW-1:0] rtt_rd_chan,
  input  logic [9:0]    rtt_rd_value,
  input  logic [9:0]    rtt_max,
  input  logic [10:0]   reserve,

  // rate select
  output logic          rate_switch_req,
  output logic          rate_switch_sel,
  input  logic          rate_sel_c,
  input  logic [1:0]    rate_active_c,
  input  logic          rx_in_reset_c
);

  localparam logic [9:0] SHARE_RESET = 10'(512 / NUM_CHAN);
  localparam logic [10:0] BORROW_RESET = 11'd120;
  localparam logic [9:0] RTT_DEFAULT_RESET = 10'd64;
  localparam logic [9:0] RTT_WINDOW_RESET = 10'd96;

  // Cycles that the input stays held after an accepted apply; flow control takes
  // seven to reload its pool rule
  localparam logic [3:0] APPLY_SETTLE = 4'd8;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_RATE_SWITCH = 12'h008;
  localparam logic [11:0] ADDR_CHAN_SHARE = 12'h010;
  localparam logic [11:0] ADDR_BORROW_MAX = 12'h014;
  localparam logic [11:0] ADDR_RTT_DEFAULT = 12'h018;
  localparam logic [11:0] ADDR_RTT_WINDOW = 12'h01C;
  localparam logic [11:0] ADDR_CONFIG_APPLY = 12'h020;
  localparam logic [11:0] ADDR_RTT_CTRL = 12'h024;
  localparam logic [11:0] ADDR_RTT_SELECT = 12'h028;
  localparam logic [11:0] ADDR_RTT_VALUE = 12'h02C;
  localparam logic [11:0] ADDR_RTT_MAX = 12'h030;
  localparam logic [11:0] ADDR_RESERVE = 12'h034;
  localparam logic [11:0] ADDR_POOL_USED = 12'h038;
  localparam logic [11:0] ADDR_CELLS_IN = 12'h040;
  localparam logic [11:0] ADDR_CELLS_OUT = 12'h044;
  localparam logic [11:0] ADDR_PACKETS_OUT = 12'h048;
  localparam logic [11:0] ADDR_CELLS_DROPPED = 12'h04C;
  localparam logic [11:0] ADDR_CRC_ERRORS = 12'h050;
  localparam logic [11:0] ADDR_PROTO_ERRORS = 12'h054;
  localparam logic [11:0] ADDR_PCS_ERRORS = 12'h058;
  localparam logic [11:0] ADDR_RX_DROPS = 12'h05C;
  localparam logic [11:0] ADDR_BURSTS = 12'h060;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h070;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h074;

  localparam int NUM_COUNTERS = 8;
  localparam int CNT_CELLS_IN = 0;
  localparam int CNT_CELLS_OUT = 1;
  localparam int CNT_PACKETS_OUT = 2;
  localparam int CNT_CELLS_DROPPED = 3;
  localparam int CNT_CRC_ERRORS = 4;
  localparam int CNT_PROTO_ERRORS = 5;
  localparam int CNT_PCS_ERRORS = 6;
  localparam int CNT_BURSTS = 7;

  logic                         req_sync;
  logic                         busy;
  logic [11:0]                  cmd_addr;
  logic [10:0]                  cmd_wdata;
  logic [3:0]                   cmd_strb;
  logic                         cmd_write;
  logic                         write_cycle;
  logic                         any_strobe;

  logic [3:0]                   crc_err_q;
  logic [3:0]                   proto_err_q;
  logic [3:0]                   pcs_err_q;
  logic [3:0]                   bursts_q;
  logic [1:0]                   cells_in_q;
  logic [1:0]                   cells_drop_q;
  logic [1:0]                   cells_out_q;
  logic                         packets_out_q;
  logic [15:0]                  rx_drop_q;
  logic [15:0]                  rx_drop_prev;
  logic                         store_empty_q;
  logic [10:0]                  pool_used_q;
  logic                         rate_sel_q;
  logic [1:0]                   rate_active_q;
  logic                         rx_in_reset_q;

  logic [9:0]                   stage_share;
  logic [10:0]                  stage_borrow;
  logic [9:0]                   stage_rtt_default;
  logic [9:0]                   stage_rtt_window;
  logic [9:0]                   check_rtt;
  logic [16:0]                  check_product;
  logic [11:0]                  check_limit;
  logic                         check_share_ok;
  logic [1:0]                   check_product_ok_pipe;
  logic [1:0][10:0]             check_pool_pipe;
  logic [1:0][11:0]             check_limit_pipe;
  logic [1:0]                   check_share_ok_pipe;
  logic [12:0]                  check_rtt_five;
  logic [10:0]                  check_skid;
  logic                         config_ok;

  logic                         apply_request;
  logic [2:0]                   apply_delay;
  logic                         apply_pending;
  logic [3:0]                   settle_count;
  logic                         config_refused;
  logic                         rtt_ctrl_write;
  logic                         apply_accepted;
  logic                         switch_pending;
  logic                         switch_target;
  logic                         switch_busy;

  logic [CW-1:0]                rtt_select;
  logic [5:0]                   irq_status;
  logic [5:0]                   irq_enable;
  logic [5:0]                   irq_event;
  logic [5:0]                   irq_clear;

  logic [NUM_COUNTERS-1:0]      counter_clear;
  logic [NUM_COUNTERS-1:0][31:0] counter_value;
  logic [31:0]                  read_data;
  logic                         read_mapped;

  // Synchronize the request. The payload has been held since before the request
  // rose, so it is sampled only once the synchronized request is seen.
  sync_2ff u_req_sync (
    .clk (clk),
    .d   (reg_req),
    .q   (req_sync)
  );

  // Run the four-phase handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      reg_ack <= 1'b0;
    end else if (busy) begin
      busy <= 1'b0;
      reg_ack <= 1'b1;
    end else if (!req_sync) begin
      reg_ack <= 1'b0;
    end else if (!reg_ack) begin
      busy <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (req_sync && !reg_ack && !busy) begin
      cmd_addr <= reg_addr;
      cmd_wdata <= reg_wdata[10:0];
      cmd_strb <= reg_strb;
      cmd_write <= reg_write;
    end
  end

  assign write_cycle = busy && cmd_write;
  assign any_strobe = |cmd_strb;

  // Register the inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      crc_err_q <= '0;
      proto_err_q <= '0;
      pcs_err_q <= '0;
      bursts_q <= '0;
      cells_in_q <= '0;
      cells_drop_q <= '0;
      cells_out_q <= '0;
      packets_out_q <= 1'b0;
    end else begin
      crc_err_q <= evt_crc_err;
      proto_err_q <= evt_proto_err;
      pcs_err_q <= evt_pcs_err;
      bursts_q <= evt_bursts;
      cells_in_q <= evt_cells_in;
      cells_drop_q <= evt_cells_drop;
      cells_out_q <= evt_cells_out;
      packets_out_q <= evt_packets_out;
    end
  end

  // Track the rx drop count through reset as well. It survives a core reset, so a
  // change seen only across the reset must not raise the interrupt.
  always_ff @(posedge clk) begin
    rx_drop_q <= rx_drop_count;
    rx_drop_prev <= rx_drop_q;
    store_empty_q <= store_empty;
    pool_used_q <= pool_used;
    rate_sel_q <= rate_sel_c;
    rate_active_q <= rate_active_c;
    rx_in_reset_q <= rx_in_reset_c;
  end

  // Count events
  always_comb begin
    counter_clear = '0;
    if (write_cycle && any_strobe) begin
      counter_clear[CNT_CELLS_IN] = (cmd_addr == ADDR_CELLS_IN);
      counter_clear[CNT_CELLS_OUT] = (cmd_addr == ADDR_CELLS_OUT);
      counter_clear[CNT_PACKETS_OUT] = (cmd_addr == ADDR_PACKETS_OUT);
      counter_clear[CNT_CELLS_DROPPED] = (cmd_addr == ADDR_CELLS_DROPPED);
      counter_clear[CNT_CRC_ERRORS] = (cmd_addr == ADDR_CRC_ERRORS);
      counter_clear[CNT_PROTO_ERRORS] = (cmd_addr == ADDR_PROTO_ERRORS);
      counter_clear[CNT_PCS_ERRORS] = (cmd_addr == ADDR_PCS_ERRORS);
      counter_clear[CNT_BURSTS] = (cmd_addr == ADDR_BURSTS);
    end
  end

  event_counter #(.STEP_WIDTH(2)) u_cells_in (
    .clk   (clk),
    .reset (reset),
    .clear (counter_clear[CNT_CELLS_IN]),
    .step  (cells_in_q),
    .count (counter_value[CNT_CELLS_IN])
  );

  event_counter #(.STEP_WIDTH(2)) u_cells_out (
    .clk   (clk),
    .reset (reset),
    .clear (counter_clear[CNT_CELLS_OUT]),
    .step  (cells_out_q),
    .count (counter_value[CNT_CELLS_OUT])
  );

  event_counter #(.STEP_WIDTH(1)) u_packets_out (
    .clk   (clk),
    .reset (reset),
    .clear (counter_clear[CNT_PACKETS_OUT]),
    .step  (packets_out_q),
    .count (counter_value[CNT_PACKETS_OUT])
  );

  event_counter #(.STEP_WIDTH(2)) u_cells_dropped (
    .clk   (clk),
    .reset (reset),
    .clear (counter_clear[CNT_CELLS_DROPPED]),
    .step  (cells_drop_q),
    .count (counter_value[CNT_CELLS_DROPPED])
  );

  event_counter #(.STEP_WIDTH(4)) u_crc_errors (
    .clk   (clk),
    .reset (reset),
    .clear (counter_clear[CNT_CRC_ERRORS]),
    .step  (crc_err_q),
    .count (counter_value[CNT_CRC_ERRORS])
  );

  event_counter #(.STEP_WIDTH(4)) u_proto_errors (
    .clk   (clk),
    .reset (reset),
    .clear (counter_clear[CNT_PROTO_ERRORS]),
    .step  (proto_err_q),
    .count (counter_value[CNT_PROTO_ERRORS])
  );

  event_counter #(.STEP_WIDTH(4)) u_pcs_errors (
    .clk   (clk),
    .reset (reset),
    .clear (counter_clear[CNT_PCS_ERRORS]),
    .step  (pcs_err_q),
    .count (counter_value[CNT_PCS_ERRORS])
  );

  event_counter #(.STEP_WIDTH(4)) u_bursts (
    .clk   (clk),
    .reset (reset),
    .clear (counter_clear[CNT_BURSTS]),
    .step  (bursts_q),
    .count (counter_value[CNT_BURSTS])
  );

  // Write the staging registers byte by byte
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_share <= SHARE_RESET;
      stage_borrow <= BORROW_RESET;
      stage_rtt_default <= RTT_DEFAULT_RESET;
      stage_rtt_window <= RTT_WINDOW_RESET;
      rtt_select <= '0;
      irq_enable <= '0;
    end else if (write_cycle) begin
      case (cmd_addr)
        ADDR_CHAN_SHARE: begin
          if (cmd_strb[0]) begin
            stage_share[7:0] <= cmd_wdata[7:0];
          end
          if (cmd_strb[1]) begin
            stage_share[9:8] <= cmd_wdata[9:8];
          end
        end
        ADDR_BORROW_MAX: begin
          if (cmd_strb[0]) begin
            stage_borrow[7:0] <= cmd_wdata[7:0];
          end
          if (cmd_strb[1]) begin
            stage_borrow[10:8] <= cmd_wdata[10:8];
          end
        end
        ADDR_RTT_DEFAULT: begin
          if (cmd_strb[0]) begin
            stage_rtt_default[7:0] <= cmd_wdata[7:0];
          end
          if (cmd_strb[1]) begin
            stage_rtt_default[9:8] <= cmd_wdata[9:8];
          end
        end
        ADDR_RTT_WINDOW: begin
          if (cmd_strb[0]) begin
            stage_rtt_window[7:0] <= cmd_wdata[7:0];
          end
          if (cmd_strb[1]) begin
            stage_rtt_window[9:8] <= cmd_wdata[9:8];
          end
        end
        ADDR_RTT_SELECT: begin
          if (cmd_strb[0]) begin
            rtt_select <= cmd_wdata[CW-1:0];
          end
        end
        ADDR_IRQ_ENABLE: begin
          if (cmd_strb[0]) begin
            irq_enable <= cmd_wdata[5:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign rtt_rd_chan = rtt_select;

  // Check the staged configuration continuously. The product and the skid are
  // registered here, so an apply only reads the finished verdict. A window of 0
  // runs 1024 cycles, so it can learn any round trip up to 1023.
  always_ff @(posedge clk) begin
    if (stage_rtt_window == 10'd0) begin
      check_rtt <= 10'd1023;
    end else if (stage_rtt_window > stage_rtt_default) begin
      check_rtt <= stage_rtt_window;
    end else begin
      check_rtt <= stage_rtt_default;
    end
    check_product <= 17'(NUM_CHAN) * {7'd0, stage_share};
    check_limit <= {2'b00, stage_share} + {1'b0, stage_borrow};
    check_share_ok <= (stage_share >= 10'd2);
  end

  // Size the skid at the mode A rate in either mode. It is never below the mode B
  // skid, so an accepted configuration still holds after a rate switch.
  always_ff @(posedge clk) begin
    check_rtt_five <= {1'b0, check_rtt, 2'b00} + {3'b000, check_rtt};
    check_skid <= 11'((check_rtt_five + 13'd3) >> 2);
  end

  always_ff @(posedge clk) begin
    check_product_ok_pipe[0] <= (check_product <= 17'd1024);
    check_pool_pipe[0] <= 11'(17'd1024 - check_product);
    check_limit_pipe[0] <= check_limit;
    check_share_ok_pipe[0] <= check_share_ok;
    check_product_ok_pipe[1] <= check_product_ok_pipe[0];
    check_pool_pipe[1] <= check_pool_pipe[0];
    check_limit_pipe[1] <= check_limit_pipe[0];
    check_share_ok_pipe[1] <= check_share_ok_pipe[0];
  end

  // Demand a pool larger than the skid. The pool rule asserts XOFF while the free
  // pool is at or below the reserve, so an equal pool would never release it.
  always_ff @(posedge clk) begin
    config_ok <= check_share_ok_pipe[1]
      && check_product_ok_pipe[1]
      && (check_limit_pipe[1] >= {1'b0, check_skid} + 12'd3)
      && (check_pool_pipe[1] > check_skid);
  end

  // Hold the store's input around an apply. Enqueue takes nothing from the cutter from
  // the second cycle after the write, and the verdict waits until store_empty_q covers
  // that cycle, so a cell either is in the store before the verdict or arrives after
  // every copy of the configuration has been reloaded.
  assign apply_request = write_cycle && cmd_addr == ADDR_CONFIG_APPLY && cmd_strb[0] && cmd_wdata[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      apply_delay <= '0;
      config_hold <= 1'b0;
      settle_count <= '0;
    end else begin
      apply_delay <= {apply_delay[1:0], apply_request};
      if (apply_request) begin
        config_hold <= 1'b1;
        settle_count <= '0;
      end else if (apply_pending && config_ok && store_empty_q) begin
        settle_count <= APPLY_SETTLE;
      end else if (apply_pending || settle_count == 4'd1) begin
        config_hold <= 1'b0;
        settle_count <= '0;
      end else if (settle_count != '0) begin
        settle_count <= settle_count - 4'd1;
      end
    end
  end

  // Apply or refuse the staged configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      apply_pending <= 1'b0;
      apply_accepted <= 1'b0;
      config_refused <= 1'b0;
      cfg_share <= SHARE_RESET;
      cfg_borrow <= BORROW_RESET;
      cfg_rtt_default <= RTT_DEFAULT_RESET;
      cfg_rtt_window <= RTT_WINDOW_RESET;
    end else begin
      apply_pending <= apply_delay[2];
      apply_accepted <= 1'b0;
      if (apply_pending) begin
        if (config_ok && store_empty_q) begin
          apply_accepted <= 1'b1;
          config_refused <= 1'b0;
          cfg_share <= stage_share;
          cfg_borrow <= stage_borrow;
          cfg_rtt_default <= stage_rtt_default;
          cfg_rtt_window <= stage_rtt_window;
        end else begin
          config_refused <= 1'b1;
        end
      end
    end
  end

  // Pulse the round-trip reloads. An accepted configuration reloads the new
  // default as well, so that no round trip stays above what the check allowed.
  assign rtt_ctrl_write = write_cycle && cmd_addr == ADDR_RTT_CTRL && cmd_strb[0] && cmd_wdata[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      rtt_clear <= 1'b0;
      rtt_reload <= 1'b0;
      rate_switch_req <= 1'b0;
      rate_switch_sel <= 1'b0;
    end else begin
      rtt_clear <= rtt_ctrl_write || apply_accepted;
      rtt_reload <= write_cycle && cmd_addr == ADDR_RATE_SWITCH && cmd_strb[0];
      rate_switch_req <= write_cycle && cmd_addr == ADDR_RATE_SWITCH && cmd_strb[0];
      if (write_cycle && cmd_addr == ADDR_RATE_SWITCH && cmd_strb[0]) begin
        rate_switch_sel <= cmd_wdata[0];
      end
    end
  end

  // Follow a rate switch until the active source is the requested one
  always_ff @(posedge clk) begin
    if (reset) begin
      switch_pending <= 1'b0;
      switch_target <= 1'b0;
    end else if (rate_switch_req) begin
      switch_pending <= 1'b1;
      switch_target <= rate_switch_sel;
    end else if (switch_pending && rate_active_q == (switch_target ? 2'b10 : 2'b01)) begin
      switch_pending <= 1'b0;
    end
  end

  assign switch_busy = (rate_active_q != (rate_sel_q ? 2'b10 : 2'b01));

  always_ff @(posedge clk) begin
    if (reset) begin
      mode_b <= 1'b0;
    end else begin
      mode_b <= (rate_active_q == 2'b10);
    end
  end

  // Collect the interrupt events. A set in the same cycle as its clear wins.
  always_comb begin
    irq_event[0] = apply_pending && !(config_ok && store_empty_q);
    irq_event[1] = (cells_drop_q != '0);
    irq_event[2] = (crc_err_q != '0);
    irq_event[3] = (proto_err_q != '0);
    irq_event[4] = (rx_drop_q != rx_drop_prev);
    irq_event[5] = switch_pending && !rate_switch_req && rate_active_q == (switch_target ? 2'b10 : 2'b01);
  end

  assign irq_clear = (write_cycle && cmd_addr == ADDR_IRQ_STATUS && cmd_strb[0]) ? cmd_wdata[5:0] : 6'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status <= '0;
      reg_irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      reg_irq <= |(irq_status & irq_enable);
    end
  end

  // Select the read data
  always_comb begin
    read_data = '0;
    read_mapped = 1'b1;
    case (cmd_addr)
      ADDR_ID: read_data = {24'h494B52, 8'(NUM_CHAN)};
      ADDR_STATUS: read_data = {25'd0, store_empty_q, rx_in_reset_q, config_refused, switch_busy, rate_active_q, rate_sel_q};
      ADDR_RATE_SWITCH: read_data = {31'd0, rate_sel_q};
      ADDR_CHAN_SHARE: read_data = {22'd0, stage_share};
      ADDR_BORROW_MAX: read_data = {21'd0, stage_borrow};
      ADDR_RTT_DEFAULT: read_data = {22'd0, stage_rtt_default};
      ADDR_RTT_WINDOW: read_data = {22'd0, stage_rtt_window};
      ADDR_CONFIG_APPLY: read_data = '0;
      ADDR_RTT_CTRL: read_data = '0;
      ADDR_RTT_SELECT: read_data = 32'(rtt_select);
      ADDR_RTT_VALUE: read_data = {22'd0, rtt_rd_value};
      ADDR_RTT_MAX: read_data = {22'd0, rtt_max};
      ADDR_RESERVE: read_data = {21'd0, reserve};
      ADDR_POOL_USED: read_data = {21'd0, pool_used_q};
      ADDR_CELLS_IN: read_data = counter_value[CNT_CELLS_IN];
      ADDR_CELLS_OUT: read_data = counter_value[CNT_CELLS_OUT];
      ADDR_PACKETS_OUT: read_data = counter_value[CNT_PACKETS_OUT];
      ADDR_CELLS_DROPPED: read_data = counter_value[CNT_CELLS_DROPPED];
      ADDR_CRC_ERRORS: read_data = counter_value[CNT_CRC_ERRORS];
      ADDR_PROTO_ERRORS: read_data = counter_value[CNT_PROTO_ERRORS];
      ADDR_PCS_ERRORS: read_data = counter_value[CNT_PCS_ERRORS];
      ADDR_RX_DROPS: read_data = {16'd0, rx_drop_q};
      ADDR_BURSTS: read_data = counter_value[CNT_BURSTS];
      ADDR_IRQ_STATUS: read_data = {26'd0, irq_status};
      ADDR_IRQ_ENABLE: read_data = {26'd0, irq_enable};
      default: read_mapped = 1'b0;
    endcase
  end

  // Hold the response until the request falls
  always_ff @(posedge clk) begin
    if (busy) begin
      reg_rdata <= cmd_write ? 32'd0 : read_data;
      reg_slverr <= !read_mapped;
    end
  end

endmodule
