// Rate switch pulse monitor

`timescale 1ns/1ps

// Pulse probe on one clock pin
// It is bound to every instance of the test mux cell and stays active only at the
// instance of the rx test mux, whose name is the same in the RTL and in a flat netlist.
module rx_clock_probe (
  input logic clk
);

  localparam string RX_MUX = "u_rx_clock_mux.u_test_mux.u_mux";

  bit active;
  longint last_edge_ps;
  logic last_value;

  initial begin
    string path;
    path = $sformatf("%m");
    active = 1'b0;
    for (int i = 0; i + RX_MUX.len() <= path.len(); i++)
      if (path.substr(i, i + RX_MUX.len() - 1) == RX_MUX)
        active = 1'b1;
    if (active) begin
      $display("rate switch: monitoring the rx clock at %s", path);
      rate_switch_tb.probes++;
    end
    last_edge_ps = -1;
  end

  always @(clk)
    if (active && rate_switch_tb.monitoring) begin
      longint now_ps;
      now_ps = longint'($realtime * 1000.0);
      if ($isunknown(clk))
        rate_switch_tb.fail($sformatf("rx clock at the mux output is %b", clk));
      else if (last_edge_ps >= 0 && last_value !== 1'bx)
        rate_switch_tb.pulse(last_value, now_ps - last_edge_ps, now_ps);
      last_edge_ps = now_ps;
      last_value = clk;
    end

endmodule

bind AO22x2_ASAP7_75t_R rx_clock_probe u_rx_clock_probe (.clk(Y));

// Timing repair may give the test mux another threshold voltage in a netlist
`ifdef NETLIST_CELLS
bind AO22x2_ASAP7_75t_L rx_clock_probe u_rx_clock_probe (.clk(Y));
bind AO22x2_ASAP7_75t_SL rx_clock_probe u_rx_clock_probe (.clk(Y));
`endif

module rate_switch_tb;
  import ilkrx_ref_pkg::crc24_word;
  import ilkrx_ref_pkg::control_word;
  import ilkrx_ref_pkg::data_word;
  import ilkrx_ref_pkg::eop_format_for;

  localparam int NUM_CHAN = 16;
  localparam int CHANNELS_USED = 4;
  localparam int PACKETS_PER_MODE = 24;

  // Half period of rx_clk_a as driven here, rounded to the 1 ps resolution
  localparam longint SHORTEST_PULSE_PS = 650;

  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] RATE_SWITCH = 12'h008;
  localparam logic [11:0] RX_DROPS = 12'h05C;
  localparam logic [11:0] IRQ_STATUS = 12'h070;

  `include "ilkrx_harness.svh"

  int errors;
  int probes;
  bit monitoring;
  int extra_pairs;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("[%t] ERROR %s", $realtime, message);
  endfunction

  // Pulse widths at the rx mux output
  longint shortest_high_ps;
  longint shortest_low_ps;
  longint window_high_ps;
  longint window_low_ps;
  longint edges;

  function automatic void pulse(logic level, longint width_ps, longint now_ps);
    edges++;
    if (level) begin
      if (width_ps < shortest_high_ps)
        shortest_high_ps = width_ps;
      if (width_ps < window_high_ps)
        window_high_ps = width_ps;
    end else begin
      if (width_ps < shortest_low_ps)
        shortest_low_ps = width_ps;
      if (width_ps < window_low_ps)
        window_low_ps = width_ps;
    end
    if (width_ps < SHORTEST_PULSE_PS)
      fail($sformatf("rx clock %s pulse of %0d ps, ending at %0d ps", level ? "high" : "low", width_ps, now_ps));
  endfunction

  // Far end
  // A packet is one burst: its burst control word, its data words, and an idle
  // control word that closes it with its EOP_Format.

  typedef struct {
    int chan;
    int id;
    int bytes;
  } packet_t;

  logic [63:0] link_data[$];
  bit link_ctrl[$];
  logic [23:0] tx_crc;
  bit on_b;
  packet_t expected[NUM_CHAN][$];
  int next_id;
  int sent;
  int delivered;

  function automatic void push_control(bit burst, int chan, logic [3:0] eop_format);
    logic [63:0] word;
    word = control_word(burst, burst, eop_format, chan);
    word[23:0] = crc24_word(tx_crc, word) ^ 24'hFFFFFF;
    tx_crc = 24'hFFFFFF;
    link_data.push_back(word);
    link_ctrl.push_back(1'b1);
  endfunction

  function automatic void push_packet(int chan, int bytes);
    packet_t packet;
    int words;
    packet.chan = chan;
    packet.id = next_id++;
    packet.bytes = bytes;
    words = (bytes + 7) / 8;
    push_control(1'b1, chan, 4'b0000);
    for (int i = 0; i < words; i++) begin
      tx_crc = crc24_word(tx_crc, data_word(chan, packet.id, i));
      link_data.push_back(data_word(chan, packet.id, i));
      link_ctrl.push_back(1'b0);
    end
    push_control(1'b0, 0, eop_format_for(bytes - 8 * (words - 1)));
    expected[chan].push_back(packet);
    sent++;
  endfunction

  // Send a beat on every cycle of the selected source while words wait
  task automatic send_beat();
    if (link_data.size() == 0) begin
      rx_valid <= 1'b0;
      return;
    end
    while (link_data.size() % 8 != 0)
      push_control(1'b0, 0, 4'b0000);
    for (int i = 0; i < 8; i++) begin
      rx_data[64 * i +: 64] <= link_data.pop_front();
      rx_ctrl[i] <= link_ctrl.pop_front();
    end
    rx_err <= '0;
    rx_valid <= 1'b1;
  endtask

  bit sending;
  always @(posedge rx_clk_a)
    if (sending && !on_b)
      send_beat();
  always @(posedge rx_clk_b)
    if (sending && on_b)
      send_beat();

  // Queue-manager sink
  byte unsigned assembly[NUM_CHAN][$];
  bit open_packet[NUM_CHAN];

  always @(posedge core_clk)
    if (monitoring && qm_valid === 1'b1 && qm_ready)
      take_transfer();

  task automatic take_transfer();
    int chan;
    int bytes;
    packet_t packet;
    logic [63:0] word;
    chan = int'(qm_chan);
    bytes = qm_bytes == 6'd0 ? 64 : int'(qm_bytes);
    if (qm_sop) begin
      if (open_packet[chan])
        fail($sformatf("channel %0d: sop inside a packet", chan));
      assembly[chan].delete();
      open_packet[chan] = 1'b1;
    end else if (!open_packet[chan]) begin
      fail($sformatf("channel %0d: transfer without sop and no packet open", chan));
      return;
    end
    for (int b = 0; b < bytes; b++)
      assembly[chan].push_back(qm_data[256 * (b / 32) + 64 * ((b % 32) / 8) + 63 - 8 * (b % 8) -: 8]);
    if (!qm_eop)
      return;

    // Compare a whole packet with the oldest one sent on its channel
    open_packet[chan] = 1'b0;
    if (qm_err)
      fail($sformatf("channel %0d: packet delivered with qm_err", chan));
    if (expected[chan].size() == 0) begin
      fail($sformatf("channel %0d: packet delivered that was never sent", chan));
      return;
    end
    packet = expected[chan].pop_front();
    if (assembly[chan].size() != packet.bytes) begin
      fail($sformatf("channel %0d: packet %0d delivered with %0d bytes, sent with %0d", chan, packet.id,
                     assembly[chan].size(), packet.bytes));
      return;
    end
    for (int b = 0; b < packet.bytes; b++) begin
      word = data_word(chan, packet.id, b / 8);
      if (assembly[chan][b] != word[63 - 8 * (b % 8) -: 8]) begin
        fail($sformatf("channel %0d: packet %0d differs at byte %0d", chan, packet.id, b));
        return;
      end
    end
    delivered++;
  endtask

  // APB requester
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    apb_pstrb <= write ? 4'hF : 4'h0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 400);
    rdata = apb_prdata;
    if (apb_pready !== 1'b1)
      fail($sformatf("APB access to %03h never completed", address));
    else if (apb_pslverr !== 1'b0)
      fail($sformatf("APB access to %03h ends with PSLVERR", address));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    apb_access(1'b0, address, 32'h0, value);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    apb_access(1'b1, address, value, unused);
  endtask

  // Send packets in the current mode and wait until every one has left the port
  task automatic traffic(string mode_name);
    int quiet;
    int waited;
    int first;
    first = delivered;
    for (int i = 0; i < PACKETS_PER_MODE; i++)
      push_packet(i % CHANNELS_USED, 64 + 40 * ((i * 7) % 12) + i % 8);
    sending = 1'b1;
    waited = 0;
    quiet = 0;
    while ((link_data.size() > 0 || quiet < 300) && waited < 100000) begin
      @(posedge core_clk);
      quiet = qm_valid === 1'b1 ? 0 : quiet + 1;
      waited++;
    end
    sending = 1'b0;
    rx_valid <= 1'b0;
    $display("[%t] rate switch: mode %s, %0d of %0d packets delivered", $realtime, mode_name, delivered - first,
             PACKETS_PER_MODE);
    for (int c = 0; c < NUM_CHAN; c++)
      if (expected[c].size() > 0)
        fail($sformatf("mode %s: channel %0d has %0d packets missing", mode_name, c, expected[c].size()));
  endtask

  // Switch through the register handshake with the link halted
  task automatic switch_to(bit source_b);
    logic [31:0] value;
    int polls;
    realtime start;
    reg_read(STATUS, value);
    if (!value[6])
      fail($sformatf("STATUS %08h does not show the store empty before the switch", value));
    window_high_ps = 64'h7FFF_FFFF_FFFF_FFFF;
    window_low_ps = 64'h7FFF_FFFF_FFFF_FFFF;
    start = $realtime;
    reg_write(RATE_SWITCH, {31'h0, source_b});
    polls = 0;
    do begin
      reg_read(STATUS, value);
      polls++;
    end while (!(value[2:1] == (source_b ? 2'b10 : 2'b01) && !value[3]) && polls < 200);
    if (polls >= 200)
      fail($sformatf("STATUS %08h never shows source %s", value, source_b ? "B" : "A"));
    reg_read(IRQ_STATUS, value);
    if (!value[5])
      fail("IRQ_STATUS[5] not set after the switch");
    reg_write(IRQ_STATUS, 32'h20);
    on_b = source_b;

    // Wait a few cycles of the new source, so that its pulses fall in the window
    repeat (8) @(posedge (source_b ? rx_clk_b : rx_clk_a));
    $display("[%t] rate switch: to %s in %.1f ns, %0d STATUS polls, shortest pulses in the switch window %0d ps high, %0d ps low",
             $realtime, source_b ? "B" : "A", $realtime - start, polls, window_high_ps, window_low_ps);
  endtask

  initial begin
    logic [31:0] value;
    $timeformat(-9, 3, " ns", 0);
    errors = 0;
    extra_pairs = 8;
    void'($value$plusargs("extra_pairs=%d", extra_pairs));
    probes = 0;
    monitoring = 1'b0;
    edges = 0;
    shortest_high_ps = 64'h7FFF_FFFF_FFFF_FFFF;
    shortest_low_ps = 64'h7FFF_FFFF_FFFF_FFFF;
    tx_crc = 24'hFFFFFF;
    on_b = 1'b0;
    next_id = 1;
    sent = 0;
    delivered = 0;
    sending = 1'b0;
    for (int c = 0; c < NUM_CHAN; c++)
      open_packet[c] = 1'b0;

    idle_inputs(1'b0, 1'b0, 1'b1);

    // Reset all three domains, then watch the rx clock from a settled mux
    #30;
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #100;
    monitoring = 1'b1;
    if (probes != 1)
      fail($sformatf("%0d rx test mux instances found, expected one", probes));

    // Open the link with an idle word, which the parser takes as the first after a reset
    push_control(1'b0, 0, 4'b0000);

    traffic("A");
    switch_to(1'b1);
    traffic("B");
    switch_to(1'b0);
    traffic("A");

    // Switch back and forth with the link idle, so that the request meets the sources at other phases
    $display("[%t] rate switch: %0d more switches to B and back with the link idle", $realtime, 2 * extra_pairs);
    for (int i = 0; i < extra_pairs; i++) begin
      #(0.1 + 0.37 * i);
      switch_to(1'b1);
      #(0.23 * i);
      switch_to(1'b0);
    end
    traffic("A");

    reg_read(RX_DROPS, value);
    if (value[15:0] != 0)
      fail($sformatf("RX_DROPS reads %0d", value[15:0]));
    $display("rate switch: %0d rx clock edges, shortest pulses %0d ps high and %0d ps low, limit %0d ps", edges,
             shortest_high_ps, shortest_low_ps, SHORTEST_PULSE_PS);
    $display("rate switch: %0d packets sent, %0d delivered whole, RX_DROPS %0d", sent, delivered, value[15:0]);
    if (delivered != sent)
      fail($sformatf("%0d packets sent but %0d delivered", sent, delivered));

    if (errors == 0) begin
      $display("RATE SWITCH PASS");
    end else begin
      $display("RATE SWITCH FAIL (%0d errors)", errors);
      $error("rate switch pulse monitor failed");
    end
    $finish;
  end

  initial begin
    #200us;
    fail("watchdog: the run did not finish");
    $display("RATE SWITCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
