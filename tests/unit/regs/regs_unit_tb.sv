// Register and flow-control unit testbench

`timescale 1ps/1fs

module regs_unit_tb #(
  parameter int NUM_CHAN = 64,
  parameter int COUNT_DELAY = 1
);

  localparam int CW = $clog2(NUM_CHAN);
  localparam int SW = (NUM_CHAN > 16) ? $clog2((NUM_CHAN + 15) / 16) : 1;
  localparam int NUM_SLOT = (NUM_CHAN + 15) / 16;
  localparam real CORE_HALF = 338.98;
  localparam real RX_HALF = 649.685;
  localparam real APB_HALF = 2500.0;

  // Clocks and pins
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RX_HALF) rx_clk = ~rx_clk;
  always #(APB_HALF) apb_clk = ~apb_clk;

  logic core_reset;
  logic rx_reset;
  logic apb_reset;
  logic rx_in_reset_c;
  logic apb_in_reset_c;
  logic all_in_reset_c;
  logic core_in_reset_r;
  logic core_in_reset_a;

  // APB requester
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        apb_irq;

  // Crossing between the two register modules
  logic        reg_req;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_strb;
  logic        reg_write;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_slverr;
  logic        reg_irq;

  // Core-side stimulus
  logic [3:0]  evt_crc_err = '0;
  logic [3:0]  evt_proto_err = '0;
  logic [3:0]  evt_pcs_err = '0;
  logic [3:0]  evt_bursts = '0;
  logic [1:0]  evt_cells_in = '0;
  logic [1:0]  evt_cells_drop = '0;
  logic [1:0]  evt_cells_out = '0;
  logic        evt_packets_out = 1'b0;
  logic [15:0] rx_drop_count = '0;
  logic        store_empty;
  logic [10:0] pool_used;

  logic [9:0]    cfg_share;
  logic [10:0]   cfg_borrow;
  logic [9:0]    cfg_rtt_default;
  logic [9:0]    cfg_rtt_window;
  logic          mode_b;
  logic          rtt_reload;
  logic          rtt_clear;
  logic [CW-1:0] rtt_rd_chan;
  logic [9:0]    rtt_rd_value;
  logic [9:0]    rtt_max;
  logic [10:0]   reserve;
  logic          rate_switch_req;
  logic          rate_switch_sel;
  logic          rate_sel_c = 1'b0;
  logic [1:0]    rate_active_c = 2'b01;

  logic [NUM_CHAN-1:0][10:0] chan_count;
  logic [1:0]                enq_evt_valid = '0;
  logic [1:0][CW-1:0]        enq_evt_chan = '0;
  logic [15:0]               cal_xon;
  logic [SW-1:0]             cal_slot;

  // Units under test
  reset_control u_reset (
    .core_clk        (core_clk),
    .rx_clk          (rx_clk),
    .apb_clk         (apb_clk),
    .core_rst_n      (core_rst_n),
    .rx_rst_n        (rx_rst_n),
    .apb_rst_n       (apb_rst_n),
    .scan_mode       (1'b0),
    .core_reset      (core_reset),
    .rx_reset        (rx_reset),
    .apb_reset       (apb_reset),
    .rx_in_reset_c   (rx_in_reset_c),
    .apb_in_reset_c  (apb_in_reset_c),
    .all_in_reset_c  (all_in_reset_c),
    .interlock_clear_c (),
    .core_in_reset_r (core_in_reset_r),
    .core_in_reset_a (core_in_reset_a)
  );

  apb_slave u_apb (
    .clk             (apb_clk),
    .reset           (apb_reset),
    .apb_psel        (psel),
    .apb_penable     (penable),
    .apb_pwrite      (pwrite),
    .apb_paddr       (paddr),
    .apb_pwdata      (pwdata),
    .apb_pstrb       (pstrb),
    .apb_prdata      (prdata),
    .apb_pready      (pready),
    .apb_pslverr     (pslverr),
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

  core_regs #(.NUM_CHAN(NUM_CHAN)) u_regs (
    .clk             (core_clk),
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
    .config_hold     (),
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

  flow_control #(.NUM_CHAN(NUM_CHAN), .COUNT_DELAY(COUNT_DELAY)) u_flow (
    .clk             (core_clk),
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

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("regs: FAIL %s", what);
    end
  endtask

  task automatic check_value(input longint got, input longint want, input string what);
    if (got == want) begin
      passed++;
    end else begin
      failed++;
      $display("regs: FAIL %s: got %0d (0x%0h), want %0d (0x%0h)", what, got, got, want, want);
    end
  endtask

  // Count core cycles
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Model the cell store. The table is written at the end of the enqueue cycle, so
  // a cell shows in the count COUNT_DELAY cycles after its event. The count_lag
  // plusarg gives a store that is slower than the flow control expects.
  int count_lag = COUNT_DELAY;
  int table_count [NUM_CHAN];
  logic [NUM_CHAN-1:0][10:0] table_view;
  logic [NUM_CHAN-1:0][10:0] count_delay [8];
  int pool_sum;

  always_comb begin
    for (int c = 0; c < NUM_CHAN; c++) begin
      table_view[c] = 11'(table_count[c]);
    end
  end

  always @(posedge core_clk) begin
    count_delay[0] <= table_view;
    for (int k = 1; k < 8; k++) begin
      count_delay[k] <= count_delay[k - 1];
    end
    for (int l = 0; l < 2; l++) begin
      if (enq_evt_valid[l]) begin
        table_count[enq_evt_chan[l]] = table_count[enq_evt_chan[l]] + 1;
      end
    end
  end

  assign chan_count = (count_lag > 1) ? count_delay[count_lag - 2] : table_view;

  always_comb begin
    pool_sum = 0;
    for (int c = 0; c < NUM_CHAN; c++) begin
      if (int'(chan_count[c]) > int'(cfg_share)) begin
        pool_sum = pool_sum + int'(chan_count[c]) - int'(cfg_share);
      end
    end
  end

  always @(posedge core_clk) begin
    pool_used <= 11'(pool_sum);
    store_empty <= (pool_sum == 0) && (chan_count == '0);
  end

  // Model the rate select of the clock mux
  always @(posedge core_clk) begin
    if (rate_switch_req) begin
      rate_sel_c <= rate_switch_sel;
      if (rate_switch_sel != rate_sel_c) begin
        fork
          begin
            repeat (3) @(posedge core_clk);
            rate_active_c <= 2'b00;
            repeat (80) @(posedge core_clk);
            rate_active_c <= rate_switch_sel ? 2'b10 : 2'b01;
          end
        join_none
      end
    end
  end

  // Check that every reload pulse comes with a switch request
  always @(posedge core_clk) begin
    if (!core_reset && rtt_reload != rate_switch_req) begin
      failed++;
      $display("regs: FAIL rtt_reload and rate_switch_req differ at cycle %0d", cycle);
    end
  end

  // Drive one APB access and return its result
  logic [31:0] last_rdata;
  logic        last_slverr;
  int          last_cycles;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb);
    int waited;
    @(posedge apb_clk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    pstrb = write ? strb : 4'd0;
    @(posedge apb_clk);
    #1;
    penable = 1'b1;
    waited = 2;
    forever begin
      @(posedge apb_clk);
      if (pready) begin
        break;
      end
      waited++;
      if (waited > 200) begin
        $display("regs: FAIL APB access to 0x%03h hangs", addr);
        failed++;
        break;
      end
    end
    last_rdata = prdata;
    last_slverr = pslverr;
    last_cycles = waited;
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strb = 4'hF);
    apb_access(1'b1, addr, wdata, strb);
  endtask

  task automatic apb_read(input logic [11:0] addr);
    apb_access(1'b0, addr, 32'd0, 4'd0);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want, input string name);
    apb_read(addr);
    check(!last_slverr, {name, " reads without error"});
    check_value(last_rdata, want, {name, " read"});
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Enqueue cells for one or two channels in one cycle
  task automatic enqueue(input int chan0, input int chan1 = -1);
    @(posedge core_clk);
    #1;
    enq_evt_valid = {chan1 >= 0, 1'b1};
    enq_evt_chan[0] = CW'(chan0);
    enq_evt_chan[1] = (chan1 >= 0) ? CW'(chan1) : '0;
    @(posedge core_clk);
    #1;
    enq_evt_valid = '0;
  endtask

  task automatic dequeue(input int chan, input int cells);
    @(posedge core_clk);
    table_count[chan] = table_count[chan] - cells;
  endtask

  task automatic drain_all();
    @(posedge core_clk);
    for (int c = 0; c < NUM_CHAN; c++) begin
      table_count[c] = 0;
    end
    core_cycles(8);
  endtask

  // Find when a channel shows XOFF at the calendar after a given cycle
  function automatic bit shows_xoff(input int chan);
    return int'(cal_slot) == chan / 16 && !cal_xon[chan % 16];
  endfunction

  function automatic bit shows_xon(input int chan);
    return int'(cal_slot) == chan / 16 && cal_xon[chan % 16];
  endfunction

  task automatic wait_xoff(input int chan, input int since, output int latency);
    latency = -1;
    for (int k = 0; k < 40; k++) begin
      @(posedge core_clk);
      if (shows_xoff(chan)) begin
        latency = cycle - since;
        break;
      end
    end
  endtask

  // Fill a channel to just under its watermark, then enqueue the crossing cell
  task automatic cross_watermark(input int chan, input int watermark, output int cross_cycle);
    for (int k = table_count[chan]; k < watermark - 1; k++) begin
      enqueue(chan);
    end
    core_cycles(4);
    @(posedge core_clk);
    #1;
    enq_evt_valid = 2'b01;
    enq_evt_chan[0] = CW'(chan);
    cross_cycle = cycle;
    @(posedge core_clk);
    #1;
    enq_evt_valid = '0;
  endtask

  // Enqueue one cell of a channel at a given cycle
  task automatic wait_cycle(input int at_cycle);
    @(posedge core_clk);
    #1;
    while (cycle < at_cycle) begin
      @(posedge core_clk);
      #1;
    end
  endtask

  task automatic enqueue_at(input int chan, input int at_cycle);
    wait_cycle(at_cycle);
    enq_evt_valid = 2'b01;
    enq_evt_chan[0] = CW'(chan);
    @(posedge core_clk);
    #1;
    enq_evt_valid = '0;
  endtask

  // Refuse a pool equal to the skid and a window of 0, and accept a pool one cell larger
  task automatic check_pool_and_window();
    apb_write(12'h010, 32'(960 / NUM_CHAN));
    apb_write(12'h014, 32'd2047);
    apb_write(12'h018, 32'd51);
    apb_write(12'h01C, 32'd51);
    apb_write(12'h020, 32'd1);
    expect_read(12'h004, 32'h52, "STATUS after a pool equal to the skid");
    apb_write(12'h018, 32'd50);
    apb_write(12'h01C, 32'd50);
    apb_write(12'h020, 32'd1);
    expect_read(12'h004, 32'h42, "STATUS after a pool one cell above the skid");
    apb_write(12'h01C, 32'd0);
    apb_write(12'h020, 32'd1);
    expect_read(12'h004, 32'h52, "STATUS after an RTT_WINDOW of 0");
  endtask

  task automatic read_rtt(input int chan, output int value);
    apb_write(12'h028, 32'(chan));
    apb_read(12'h02C);
    value = int'(last_rdata);
  endtask

  // Find the core cycle in which a request enters the synchronizer. The access
  // starts two cycles later and writes at the end of the third, and an event
  // reaches the counters one cycle after it is driven.
  task automatic wait_request_seen();
    forever begin
      @(posedge core_clk);
      if (reg_req && !u_regs.u_req_sync.sync_meta) begin
        break;
      end
    end
  endtask

  task automatic wait_request_synced();
    forever begin
      @(posedge core_clk);
      if (u_regs.u_req_sync.sync_meta && !u_regs.req_sync) begin
        break;
      end
    end
  endtask

  // Expected skid in mode A
  function automatic int skid_a(input int rtt);
    return (rtt * 5 + 3) / 4;
  endfunction

  function automatic int skid_b(input int rtt);
    return (rtt * 5 + 7) / 8;
  endfunction

  // Watchdog
  initial begin
    #(200_000_000);
    $display("regs: FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  string fault = "";
  int default_share;

  initial begin
    int latency;
    int cross_cycle;
    int value;
    int watermark;
    int longest;
    logic [31:0] status;
    logic [11:0] unmapped [10];

    if ($value$plusargs("count_lag=%d", count_lag)) begin
      $display("regs: chan_count lags its event by %0d cycles", count_lag);
    end
    void'($value$plusargs("fault=%s", fault));
    default_share = 512 / NUM_CHAN;
    longest = 0;
    unmapped = '{12'h00C, 12'h03C, 12'h064, 12'h068, 12'h06C, 12'h078, 12'h100, 12'hFFC, 12'h001, 12'h006};
    for (int c = 0; c < NUM_CHAN; c++) begin
      table_count[c] = 0;
    end

    // Release the resets together
    $display("regs: NUM_CHAN %0d, %0d calendar slots, counts %0d cycles behind the events", NUM_CHAN, NUM_SLOT,
             COUNT_DELAY);
    #(20_000);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    wait (!core_reset && !apb_reset);
    core_cycles(4);

    // Check the reset values
    $display("regs: reset values");
    expect_read(12'h000, {24'h494B52, 8'(NUM_CHAN)}, "ID");
    check(last_cycles >= 3, "an access takes at least three APB cycles");
    $display("regs: a read takes %0d APB cycles", last_cycles);
    expect_read(12'h004, 32'h42, "STATUS");
    expect_read(12'h008, 32'h0, "RATE_SWITCH");
    expect_read(12'h010, 32'(default_share), "CHAN_SHARE");
    expect_read(12'h014, 32'd120, "BORROW_MAX");
    expect_read(12'h018, 32'd64, "RTT_DEFAULT");
    expect_read(12'h01C, 32'd96, "RTT_WINDOW");
    expect_read(12'h020, 32'h0, "CONFIG_APPLY");
    expect_read(12'h024, 32'h0, "RTT_CTRL");
    expect_read(12'h028, 32'h0, "RTT_SELECT");
    expect_read(12'h02C, 32'd64, "RTT_VALUE");
    expect_read(12'h030, 32'd64, "RTT_MAX");
    expect_read(12'h034, 32'd80, "RESERVE");
    expect_read(12'h038, 32'h0, "POOL_USED");
    for (int a = 12'h040; a <= 12'h060; a += 4) begin
      expect_read(12'(a), 32'h0, $sformatf("counter 0x%03h", a));
    end
    expect_read(12'h070, 32'h0, "IRQ_STATUS");
    expect_read(12'h074, 32'h0, "IRQ_ENABLE");
    check(!apb_irq, "apb_irq low after reset");

    // Check unmapped addresses
    $display("regs: unmapped addresses");
    foreach (unmapped[i]) begin
      logic [11:0] addr;
      addr = unmapped[i];
      apb_read(addr);
      check(last_slverr, $sformatf("read of 0x%03h ends with PSLVERR", addr));
      check_value(last_rdata, 0, $sformatf("read of 0x%03h", addr));
      apb_write(addr, 32'hFFFF_FFFF);
      check(last_slverr, $sformatf("write of 0x%03h ends with PSLVERR", addr));
    end

    // Check writes, strobes and read-only registers
    $display("regs: writes and strobes");
    apb_write(12'h014, 32'h0000_0345, 4'b0001);
    expect_read(12'h014, 32'h0000_0045, "BORROW_MAX after a byte 0 write");
    apb_write(12'h014, 32'h0000_0500, 4'b0010);
    expect_read(12'h014, 32'h0000_0545, "BORROW_MAX after a byte 1 write");
    apb_write(12'h014, 32'h0000_0000, 4'b0000);
    expect_read(12'h014, 32'h0000_0545, "BORROW_MAX after a write without strobes");
    apb_write(12'h014, 32'hFFFF_FFFF, 4'b1100);
    expect_read(12'h014, 32'h0000_0545, "BORROW_MAX after a write of bytes 2 and 3");
    apb_write(12'h014, 32'd120);
    apb_write(12'h010, 32'hFFFF_FFFF);
    expect_read(12'h010, 32'h3FF, "CHAN_SHARE holds ten bits");
    apb_write(12'h010, 32'(default_share));
    apb_write(12'h018, 32'hFFFF_FFFF);
    expect_read(12'h018, 32'h3FF, "RTT_DEFAULT holds ten bits");
    apb_write(12'h018, 32'd64);
    apb_write(12'h01C, 32'h0000_0123);
    expect_read(12'h01C, 32'h123, "RTT_WINDOW");
    apb_write(12'h01C, 32'd96);
    apb_write(12'h028, 32'hFFFF_FFFF);
    expect_read(12'h028, 32'((1 << CW) - 1), "RTT_SELECT holds CW bits");
    apb_write(12'h028, 32'd0);
    apb_write(12'h074, 32'hFFFF_FFFF);
    expect_read(12'h074, 32'h3F, "IRQ_ENABLE holds six bits");
    apb_write(12'h074, 32'd0);
    apb_write(12'h000, 32'h1234_5678);
    check(!last_slverr, "write of ID ends without error");
    expect_read(12'h000, {24'h494B52, 8'(NUM_CHAN)}, "ID after a write");
    apb_write(12'h004, 32'hFFFF_FFFF);
    check(!last_slverr, "write of STATUS ends without error");
    expect_read(12'h004, 32'h42, "STATUS after a write");
    apb_write(12'h034, 32'hFFFF_FFFF);
    expect_read(12'h034, 32'd80, "RESERVE after a write");
    check_value(cfg_borrow, 120, "active BORROW_MAX unchanged by staging writes");

    // Count events, clear, and saturate
    $display("regs: counters");
    @(posedge core_clk);
    #1;
    evt_cells_in = 2'd2;
    evt_cells_out = 2'd1;
    evt_packets_out = 1'b1;
    evt_cells_drop = 2'd1;
    evt_crc_err = 4'd3;
    evt_proto_err = 4'd4;
    evt_pcs_err = 4'd5;
    evt_bursts = 4'd8;
    repeat (10) @(posedge core_clk);
    #1;
    evt_cells_in = '0;
    evt_cells_out = '0;
    evt_packets_out = 1'b0;
    evt_cells_drop = '0;
    evt_crc_err = '0;
    evt_proto_err = '0;
    evt_pcs_err = '0;
    evt_bursts = '0;
    core_cycles(4);
    expect_read(12'h040, 32'd20, "CELLS_IN");
    expect_read(12'h044, 32'd10, "CELLS_OUT");
    expect_read(12'h048, 32'd10, "PACKETS_OUT");
    expect_read(12'h04C, 32'd10, "CELLS_DROPPED");
    expect_read(12'h050, 32'd30, "CRC_ERRORS");
    expect_read(12'h054, 32'd40, "PROTO_ERRORS");
    expect_read(12'h058, 32'd50, "PCS_ERRORS");
    expect_read(12'h060, 32'd80, "BURSTS");
    apb_write(12'h040, 32'd0, 4'b0000);
    expect_read(12'h040, 32'd20, "CELLS_IN after a write without strobes");
    apb_write(12'h040, 32'd0, 4'b1000);
    expect_read(12'h040, 32'd0, "CELLS_IN after a clear");

    // Meet the clear with an event in its own cycle, which stays counted
    fork
      apb_write(12'h044, 32'd0);
      begin
        wait_request_synced();
        #1;
        evt_cells_out = 2'd2;
        @(posedge core_clk);
        #1;
        evt_cells_out = 2'd0;
      end
    join
    expect_read(12'h044, 32'd2, "CELLS_OUT after a clear that meets two events");

    // Put an event in the cycle before the clear, which the clear removes
    fork
      apb_write(12'h048, 32'd0);
      begin
        wait_request_seen();
        #1;
        evt_packets_out = 1'b1;
        @(posedge core_clk);
        #1;
        evt_packets_out = 1'b0;
      end
    join
    expect_read(12'h048, 32'd0, "PACKETS_OUT after a clear that follows an event");

    // Saturate
    u_regs.u_bursts.count = 32'hFFFF_FFF8;
    @(posedge core_clk);
    #1;
    evt_bursts = 4'd15;
    @(posedge core_clk);
    #1;
    evt_bursts = 4'd0;
    core_cycles(3);
    expect_read(12'h060, 32'hFFFF_FFFF, "BURSTS saturates");
    @(posedge core_clk);
    #1;
    evt_bursts = 4'd1;
    @(posedge core_clk);
    #1;
    evt_bursts = 4'd0;
    expect_read(12'h060, 32'hFFFF_FFFF, "BURSTS stays saturated");

    // Raise and clear interrupts
    $display("regs: interrupts");
    apb_write(12'h070, 32'h3F);
    expect_read(12'h070, 32'h0, "IRQ_STATUS after clearing the counter test events");
    @(posedge core_clk);
    #1;
    evt_crc_err = 4'd1;
    evt_proto_err = 4'd2;
    evt_cells_drop = 2'd1;
    rx_drop_count = 16'd3;
    @(posedge core_clk);
    #1;
    evt_crc_err = 4'd0;
    evt_proto_err = 4'd0;
    evt_cells_drop = 2'd0;
    core_cycles(4);
    expect_read(12'h070, 32'h1E, "IRQ_STATUS after drop, CRC, protocol and rx drop events");
    expect_read(12'h05C, 32'd3, "RX_DROPS");
    check(!apb_irq, "apb_irq low while every source is disabled");
    apb_write(12'h074, 32'h04);
    repeat (6) @(posedge apb_clk);
    check(apb_irq, "apb_irq high with the CRC bit enabled");
    apb_write(12'h070, 32'h04, 4'b0000);
    expect_read(12'h070, 32'h1E, "IRQ_STATUS after a clear without strobes");
    apb_write(12'h070, 32'h04);
    expect_read(12'h070, 32'h1A, "IRQ_STATUS after clearing the CRC bit");
    repeat (6) @(posedge apb_clk);
    check(!apb_irq, "apb_irq low after the clear");

    // Meet a write-one-to-clear with a new event of the same bit
    fork
      apb_write(12'h070, 32'h08);
      begin
        wait_request_synced();
        #1;
        evt_proto_err = 4'd1;
        @(posedge core_clk);
        #1;
        evt_proto_err = 4'd0;
      end
    join
    expect_read(12'h070, 32'h1A, "IRQ_STATUS protocol bit stays set when its event meets the clear");
    apb_write(12'h070, 32'h3F);
    expect_read(12'h070, 32'h0, "IRQ_STATUS cleared");
    apb_write(12'h074, 32'h0);

    // Refuse configurations
    $display("regs: configuration check");
    apb_write(12'h010, 32'd1);
    apb_write(12'h014, 32'd200);
    apb_write(12'h020, 32'd1);
    expect_read(12'h004, 32'h52, "STATUS after a share under 2");
    expect_read(12'h070, 32'h01, "IRQ_STATUS after a refused configuration");
    check_value(cfg_share, default_share, "active share kept");
    apb_write(12'h070, 32'h01);
    apb_write(12'h010, 32'(default_share));
    apb_write(12'h014, 32'(122 - default_share));
    apb_write(12'h020, 32'd1);
    expect_read(12'h004, 32'h52, "STATUS after a watermark of 2");
    check_value(cfg_borrow, 120, "active borrow kept");
    apb_write(12'h014, 32'd120);
    apb_write(12'h010, 32'((1024 - 100) / NUM_CHAN + 1));
    apb_write(12'h020, 32'd1);
    expect_read(12'h004, 32'h52, "STATUS after an unfunded reserve");
    apb_write(12'h010, 32'd2000 / NUM_CHAN);
    apb_write(12'h020, 32'd1);
    expect_read(12'h004, 32'h52, "STATUS after a share over the store");
    apb_write(12'h010, 32'(default_share));
    apb_write(12'h020, 32'd0);
    expect_read(12'h004, 32'h52, "STATUS after an apply write of 0");
    apb_write(12'h020, 32'd1);
    expect_read(12'h004, 32'h42, "STATUS after the reset configuration passes");
    table_count[0] = 1;
    core_cycles(8);
    apb_write(12'h020, 32'd1);
    expect_read(12'h004, 32'h12, "STATUS after an apply with a cell stored");
    table_count[0] = 0;
    core_cycles(8);
    apb_write(12'h020, 32'd1);
    expect_read(12'h004, 32'h42, "STATUS after an apply with the store empty");

    // Apply the second review's configuration
    apb_write(12'h010, 32'd8);
    apb_write(12'h014, 32'd150);
    apb_write(12'h018, 32'd80);
    apb_write(12'h020, 32'd1);
    expect_read(12'h004, 32'h42, "STATUS after CHAN_SHARE 8, BORROW_MAX 150, RTT_DEFAULT 80");
    check_value(cfg_share, 8, "active share");
    check_value(cfg_borrow, 150, "active borrow");
    check_value(cfg_rtt_default, 80, "active round-trip default");
    core_cycles(20);
    expect_read(12'h030, 32'd80, "RTT_MAX reloaded to the new default");
    expect_read(12'h034, 32'(skid_a(80)), "RESERVE at a round trip of 80");
    apb_write(12'h028, 32'(NUM_CHAN - 1));
    expect_read(12'h02C, 32'd80, "RTT_VALUE of the last channel");
    apb_write(12'h070, 32'h3F);

    // Check the pool reserve with one channel idle
    $display("regs: pool reserve");
    if (NUM_CHAN == 64) begin
      watermark = 8 + 150 - skid_a(80);
      check_value(watermark, 58, "watermark at a round trip of 80");
      for (int c = 1; c < NUM_CHAN; c++) begin
        table_count[c] = 8;
      end
      for (int c = 1; c <= 8; c++) begin
        table_count[c] = 8 + 49;
      end
      table_count[9] = 8 + 19;
      core_cycles(20);
      expect_read(12'h038, 32'd411, "POOL_USED one cell above the reserve");
      core_cycles(NUM_SLOT + 2);
      for (int k = 0; k < NUM_SLOT; k++) begin
        @(posedge core_clk);
        if (int'(cal_slot) == 0) begin
          check(cal_xon[0], "idle channel 0 XON while the pool is above the reserve");
          check(cal_xon[1], "channel 1 at 57 cells XON under its watermark of 58");
        end
      end
      enqueue(9);
      wait_xoff(0, cycle, latency);
      check(latency >= 0, "idle channel 0 XOFF once the free pool falls to the reserve");
      check(int'(pool_used) == 412, "pool at the reserve");
      for (int k = 0; k < NUM_SLOT; k++) begin
        @(posedge core_clk);
        check(cal_xon == 16'h0, $sformatf("every channel of slot %0d XOFF at the reserve", cal_slot));
      end

      // Let the idle channel take a whole skid from its share and the free pool
      check(8 + 100 >= skid_a(80), "idle channel can store one skid in its share and the free pool");
      check(8 + 100 <= 8 + 150, "that skid stays under the channel limit");
      drain_all();
    end

    // Return to the reset configuration
    apb_write(12'h010, 32'(default_share));
    apb_write(12'h014, 32'd120);
    apb_write(12'h018, 32'd64);
    apb_write(12'h020, 32'd1);
    expect_read(12'h004, 32'h42, "STATUS back at the reset configuration");
    core_cycles(20);

    // Check the calendar rotation
    $display("regs: calendar rotation");
    @(posedge core_clk);
    for (int k = 0; k < 3 * NUM_SLOT; k++) begin
      int previous;
      previous = int'(cal_slot);
      @(posedge core_clk);
      check_value(cal_slot, (previous + 1) % NUM_SLOT, "calendar slot steps by one and wraps");
      if (int'(cal_slot) == NUM_SLOT - 1 && NUM_CHAN % 16 != 0) begin
        check((cal_xon >> (NUM_CHAN % 16)) == 0, "bits of absent channels stay 0");
      end
    end

    // Check the XOFF latency at the watermark for channels in every slot
    $display("regs: XOFF latency at the watermark");
    if (fault == "xon_stuck") begin
      $display("regs: forcing channel 5 to XON at the calendar");
      force u_flow.cal_xon[5] = 1'b1;
    end
    watermark = default_share + 120 - skid_a(64);
    for (int s = 0; s < NUM_SLOT; s++) begin
      for (int phase = 0; phase < NUM_SLOT; phase++) begin
        int chan;
        chan = 16 * s + (5 + 3 * phase) % 16;
        if (chan >= NUM_CHAN) begin
          continue;
        end
        for (int k = 0; k < phase; k++) begin
          @(posedge core_clk);
        end
        cross_watermark(chan, watermark, cross_cycle);
        wait_xoff(chan, cross_cycle, latency);
        check(latency >= 0 && latency <= 8,
              $sformatf("channel %0d XOFF %0d cycles after its crossing cell", chan, latency));
        if (latency > longest) begin
          longest = latency;
        end
        drain_all();
      end
    end
    $display("regs: longest XOFF latency %0d cycles over %0d crossings", longest, NUM_SLOT * NUM_SLOT);
    if (fault == "xon_stuck") begin
      release u_flow.cal_xon[5];
    end
    apb_write(12'h024, 32'd1);

    // Measure a window closed by XON
    $display("regs: round trip closed by XON");
    drain_all();
    watermark = default_share + 120 - skid_a(64);
    cross_watermark(3, watermark, cross_cycle);
    enqueue_at(3, cross_cycle + 20);
    enqueue_at(3, cross_cycle + 70);
    enqueue_at(3, cross_cycle + 85);
    dequeue(3, 10);
    core_cycles(30);
    read_rtt(3, value);
    check_value(value, 85, "round trip of channel 3 after a window closed by XON");
    expect_read(12'h030, 32'd85, "RTT_MAX after the measurement");
    core_cycles(10);
    expect_read(12'h034, 32'(skid_a(85)), "RESERVE after the measurement");

    // Keep the larger of two measurements. The longer round trip has lowered the
    // watermark of the channel.
    drain_all();
    cross_watermark(3, default_share + 120 - skid_a(85), cross_cycle);
    enqueue_at(3, cross_cycle + 40);
    wait_cycle(cross_cycle + 45);
    dequeue(3, 10);
    core_cycles(30);
    read_rtt(3, value);
    check_value(value, 85, "round trip of channel 3 keeps the larger measurement");

    // Measure a window closed by its limit, with two cells in one cycle
    $display("regs: round trip closed by the window limit");
    drain_all();
    cross_watermark(NUM_CHAN - 2, watermark, cross_cycle);
    enqueue_at(NUM_CHAN - 2, cross_cycle + 50);
    wait_cycle(cross_cycle + 90);
    enq_evt_valid = 2'b11;
    enq_evt_chan[0] = CW'(NUM_CHAN - 2);
    enq_evt_chan[1] = CW'(NUM_CHAN - 2);
    @(posedge core_clk);
    #1;
    enq_evt_valid = '0;
    enqueue_at(NUM_CHAN - 2, cross_cycle + 100);
    core_cycles(40);
    read_rtt(NUM_CHAN - 2, value);
    check_value(value, 90, "round trip of a window closed at 96 cycles");
    drain_all();

    // Discard a window with no later cell
    $display("regs: empty window");
    cross_watermark(6, watermark, cross_cycle);
    core_cycles(30);
    dequeue(6, 5);
    core_cycles(30);
    read_rtt(6, value);
    check_value(value, 64, "round trip of channel 6 after an empty window");
    check(u_flow.window_open[6] == 1'b0, "window of channel 6 closed");
    drain_all();

    // Clear by software
    apb_write(12'h024, 32'd1);
    core_cycles(20);
    read_rtt(3, value);
    check_value(value, 64, "round trip of channel 3 after RTT_CTRL");
    expect_read(12'h030, 32'd64, "RTT_MAX after RTT_CTRL");

    // Switch the rate and back
    $display("regs: rate switch");
    apb_write(12'h008, 32'd1, 4'b0000);
    expect_read(12'h004, 32'h42, "STATUS after a switch write without strobes");
    apb_write(12'h008, 32'd1);
    apb_read(12'h004);
    status = last_rdata;
    check(status[0] == 1'b1, "STATUS rate select B after the request");
    check(status[3] == 1'b1, "STATUS switch busy during the switch");
    core_cycles(100);
    expect_read(12'h004, 32'h45, "STATUS with source B active");
    expect_read(12'h008, 32'h1, "RATE_SWITCH reads the select");
    expect_read(12'h070, 32'h20, "IRQ_STATUS switch done");
    check(mode_b, "mode B follows the active source");
    core_cycles(20);
    expect_read(12'h034, 32'(skid_b(64)), "RESERVE in mode B");
    apb_write(12'h070, 32'h20);
    apb_write(12'h008, 32'd1);
    core_cycles(10);
    expect_read(12'h070, 32'h20, "IRQ_STATUS switch done for the source already selected");
    apb_write(12'h070, 32'h20);

    // Check that the mode A skid decides in mode B as well
    apb_write(12'h014, 32'd62);
    apb_write(12'h020, 32'd1);
    expect_read(12'h004, 32'h55, "configuration with a mode B watermark of 10 refused in mode B");
    apb_write(12'h008, 32'd0);
    core_cycles(100);
    expect_read(12'h004, 32'h52, "STATUS back on source A");
    apb_write(12'h020, 32'd1);
    expect_read(12'h004, 32'h52, "the same configuration is refused in mode A");
    apb_write(12'h014, 32'd120);
    apb_write(12'h020, 32'd1);
    apb_write(12'h070, 32'h3F);

    // Reload the round trips at a rate switch
    cross_watermark(2, watermark, cross_cycle);
    enqueue_at(2, cross_cycle + 80);
    wait_cycle(cross_cycle + 82);
    dequeue(2, 10);
    core_cycles(20);
    read_rtt(2, value);
    check_value(value, 80, "round trip of channel 2 before a rate switch");
    apb_write(12'h008, 32'd0);
    read_rtt(2, value);
    check_value(value, 64, "round trip of channel 2 reloaded by the switch request");
    drain_all();

    // Access while the core is in reset
    $display("regs: access while the core is in reset");
    apb_write(12'h074, 32'h3F);
    @(posedge core_clk);
    core_rst_n = 1'b0;
    wait (core_in_reset_a);
    check(cal_slot == '0 && cal_xon == '0, "calendar at slot 0 and all XOFF in core reset");
    apb_read(12'h000);
    check(last_slverr && last_cycles == 2, "read during core reset ends at once with PSLVERR");
    apb_write(12'h074, 32'h0);
    check(last_slverr && last_cycles == 2, "write during core reset ends at once with PSLVERR");
    core_rst_n = 1'b1;
    wait (!core_in_reset_a);
    apb_read(12'h074);
    check(!last_slverr, "first access after the core reset ends without error");
    check_value(last_rdata, 0, "IRQ_ENABLE at its reset value after the core reset");

    // Reset the core in the middle of a write, which must not be performed later
    fork
      apb_write(12'h074, 32'h3F);
      begin
        @(posedge apb_clk);
        #1;
        core_rst_n = 1'b0;
        repeat (2) @(posedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    check(last_slverr, "write that meets a core reset ends with PSLVERR");
    wait (!core_reset);
    core_cycles(20);
    expect_read(12'h074, 32'h0, "IRQ_ENABLE after a write cut by a core reset");

    // Reset the core while the request waits for its acknowledge
    fork
      apb_write(12'h074, 32'h15);
      begin
        wait (reg_req);
        @(posedge core_clk);
        core_rst_n = 1'b0;
        @(posedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    wait (!core_reset);
    core_cycles(20);
    apb_read(12'h074);
    check(!last_slverr, "access after a write cut by a short core reset");
    check(last_rdata == 32'h0 || last_rdata == 32'h15, "IRQ_ENABLE either kept or reset after a cut write");
    $display("regs: IRQ_ENABLE 0x%0h after a write cut by a short core reset", last_rdata);

    // Reset the APB side in the middle of an access
    fork
      apb_read(12'h000);
      begin
        wait (reg_req);
        apb_rst_n = 1'b0;
        @(posedge apb_clk);
        #1;
        apb_rst_n = 1'b1;
      end
    join
    wait (!apb_reset);
    expect_read(12'h000, {24'h494B52, 8'(NUM_CHAN)}, "ID after an APB reset during an access");

    // Refuse a pool equal to the skid and a window of 0
    $display("regs: pool equal to the skid and a window of 0");
    check_pool_and_window();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
