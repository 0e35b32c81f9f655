// Rx clock start with rx_clk_b stopped

`timescale 1ns/1ps

// Pins of the interlock flops, in the RTL and in a flat netlist, whose escaped names end with a space
`ifdef NETLIST_CELLS
`define META_A_D dut.\u_rx_clock_mux.u_switch.sync_meta_a .D
`define OUT_A_D dut.\u_rx_clock_mux.u_switch.sync_out_a .D
`define META_B_D dut.\u_rx_clock_mux.u_switch.sync_meta_b .D
`define OUT_B_D dut.\u_rx_clock_mux.u_switch.sync_out_b .D
`define META_B_QN dut.\u_rx_clock_mux.u_switch.sync_meta_b .QN
`define OUT_B_QN dut.\u_rx_clock_mux.u_switch.sync_out_b .QN
`else
`define META_A_D dut.u_rx_clock_mux.u_switch.sync_meta_a.D
`define OUT_A_D dut.u_rx_clock_mux.u_switch.sync_out_a.D
`define META_B_D dut.u_rx_clock_mux.u_switch.sync_meta_b.D
`define OUT_B_D dut.u_rx_clock_mux.u_switch.sync_out_b.D
`define META_B_QN dut.u_rx_clock_mux.u_switch.sync_meta_b.QN
`define OUT_B_QN dut.u_rx_clock_mux.u_switch.sync_out_b.QN
`endif

// Pulse probe on the rx test mux, found by its instance name as in the rate-switch bench
module rx_start_probe (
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
    if (active)
      rx_clock_start_tb.probes++;
    last_edge_ps = -1;
  end

  // Measure only whole phases inside a monitored window
  always @(clk)
    if (active && rx_clock_start_tb.monitoring) begin
      longint now_ps;
      now_ps = longint'($realtime * 1000.0);
      if ($isunknown(clk))
        rx_clock_start_tb.unknown_clock(clk);
      else if (last_edge_ps >= 0 && last_value !== 1'bx)
        rx_clock_start_tb.pulse(last_value, now_ps - last_edge_ps, now_ps);
      rx_clock_start_tb.edges++;
      last_edge_ps = now_ps;
      last_value = clk;
    end else begin
      last_edge_ps = -1;
    end

endmodule

bind AO22x2_ASAP7_75t_R rx_start_probe u_rx_start_probe (.clk(Y));

`ifdef NETLIST_CELLS
bind AO22x2_ASAP7_75t_L rx_start_probe u_rx_start_probe (.clk(Y));
bind AO22x2_ASAP7_75t_SL rx_start_probe u_rx_start_probe (.clk(Y));
`endif

module rx_clock_start_tb;
  import ilkrx_ref_pkg::crc24_word;
  import ilkrx_ref_pkg::control_word;
  import ilkrx_ref_pkg::data_word;
  import ilkrx_ref_pkg::eop_format_for;

  localparam int NUM_CHAN = 16;
  localparam int PACKETS_PER_STATE = 3;
  localparam longint SHORTEST_PULSE_PS = 650;
  localparam real RESET_NS = 30.0;
  localparam real SHORT_RESET_NS = 3.0;

  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] RX_DROPS = 12'h05C;

  `include "ilkrx_harness.svh"

  int errors;
  int probes;
  bit monitoring;
  string case_name;
  longint edges;
  longint shortest_ps;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("[%t] ERROR %s", $realtime, message);
  endfunction

  // Report an unknown rx clock once in each case
  bit unknown_seen;
  function automatic void unknown_clock(logic level);
    if (!unknown_seen)
      fail($sformatf("%s: rx clock at the mux output is %b", case_name, level));
    unknown_seen = 1'b1;
  endfunction

  function automatic void pulse(logic level, longint width_ps, longint now_ps);
    if (width_ps < shortest_ps)
      shortest_ps = width_ps;
    if (width_ps < SHORTEST_PULSE_PS)
      fail($sformatf("%s: rx clock %s pulse of %0d ps, ending at %0d ps", case_name, level ? "high" : "low", width_ps,
                     now_ps));
  endfunction

  // Far end on rx_clk_a
  // A packet is one burst closed by an idle control word, as in the rate-switch bench.
  logic [63:0] link_data[$];
  bit link_ctrl[$];
  logic [23:0] tx_crc;
  int expected_id[NUM_CHAN][$];
  int expected_bytes[NUM_CHAN][$];
  int next_id;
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
    int words;
    int id;
    id = next_id++;
    words = (bytes + 7) / 8;
    push_control(1'b1, chan, 4'b0000);
    for (int i = 0; i < words; i++) begin
      tx_crc = crc24_word(tx_crc, data_word(chan, id, i));
      link_data.push_back(data_word(chan, id, i));
      link_ctrl.push_back(1'b0);
    end
    push_control(1'b0, 0, eop_format_for(bytes - 8 * (words - 1)));
    expected_id[chan].push_back(id);
    expected_bytes[chan].push_back(bytes);
  endfunction

  always @(posedge rx_clk_a) begin
    if (link_data.size() == 0) begin
      rx_valid <= 1'b0;
    end else begin
      while (link_data.size() % 8 != 0)
        push_control(1'b0, 0, 4'b0000);
      for (int i = 0; i < 8; i++) begin
        rx_data[64 * i +: 64] <= link_data.pop_front();
        rx_ctrl[i] <= link_ctrl.pop_front();
      end
      rx_err <= '0;
      rx_valid <= 1'b1;
    end
  end

  // Queue-manager sink
  byte unsigned assembly[NUM_CHAN][$];
  bit open_packet[NUM_CHAN];

  always @(posedge core_clk)
    if (qm_valid === 1'b1 && qm_ready)
      take_transfer();

  task automatic take_transfer();
    int chan;
    int bytes;
    int id;
    logic [63:0] word;
    chan = int'(qm_chan);
    bytes = qm_bytes == 6'd0 ? 64 : int'(qm_bytes);
    if (qm_sop) begin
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
    open_packet[chan] = 1'b0;
    if (qm_err || expected_id[chan].size() == 0) begin
      fail($sformatf("channel %0d: packet delivered with qm_err %b, %0d expected", chan, qm_err,
                     expected_id[chan].size()));
      return;
    end
    id = expected_id[chan].pop_front();
    bytes = expected_bytes[chan].pop_front();
    if (assembly[chan].size() != bytes) begin
      fail($sformatf("channel %0d: packet %0d delivered with %0d bytes, sent with %0d", chan, id,
                     assembly[chan].size(), bytes));
      return;
    end
    for (int b = 0; b < bytes; b++) begin
      word = data_word(chan, id, b / 8);
      if (assembly[chan][b] != word[63 - 8 * (b % 8) -: 8]) begin
        fail($sformatf("channel %0d: packet %0d differs at byte %0d", chan, id, b));
        return;
      end
    end
    delivered++;
  endtask

  // APB read; a timeout or PSLVERR comes back as error
  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output bit error);
    int waited;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 400);
    rdata = apb_prdata;
    error = apb_pready !== 1'b1 || apb_pslverr !== 1'b0;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Set the interlock flops through their own D pins and clocks
  // Bit 3 to 0 of state are sync_meta_a, sync_out_a, sync_meta_b and sync_out_b, each 1 where the flop holds its
  // source enabled. Each source gives one falling edge while the D pins are forced: rx_clk_a is running, and
  // rx_clk_b is pulsed once and then held low again.
  task automatic set_interlock(int state);
    bit meta_a;
    bit out_a;
    bit meta_b;
    bit out_b;
    {meta_a, out_a, meta_b, out_b} = 4'(state);
    force `META_A_D = meta_a;
    force `OUT_A_D = !out_a;
    force `META_B_D = meta_b;
    force `OUT_B_D = !out_b;
    @(negedge rx_clk_a);
    force rx_clk_b = 1'b1;
    #1.0;
    force rx_clk_b = 1'b0;
    #0.1;
    release `META_A_D;
    release `OUT_A_D;
    release `META_B_D;
    release `OUT_B_D;
    if (`META_B_QN !== !meta_b || `OUT_B_QN !== out_b)
      fail($sformatf("state %04b: the B flops hold QN %b %b after the deposit", 4'(state), `META_B_QN,
                     `OUT_B_QN));
  endtask

  // Reset all three domains from one start state and check that the block runs on rx_clk_a
  // State -1 is the simulator's own start state at power-up, with the resets low from time 0. The rx clock is
  // checked from the assertion on, and at power-up from the release, since it is unknown before the reset.
  task automatic start_case(int state, real reset_ns);
    logic [31:0] value;
    bit error;
    int polls;
    int first;
    int chan;
    string name;

    name = state < 0 ? "power-up" : $sformatf("state %04b, %.0f ns reset", 4'(state), reset_ns);
    case_name = name;
    unknown_seen = 1'b0;
    if (state >= 0) begin
      set_interlock(state);
      @(negedge core_clk);
      monitoring = 1'b1;
      rx_rst_n = 1'b0;
      core_rst_n = 1'b0;
      apb_rst_n = 1'b0;
    end
    #(reset_ns);
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    monitoring = 1'b1;

    // Wait for the core, then expect source A active and the rx side out of reset
    polls = 0;
    do begin
      apb_read(STATUS, value, error);
      polls++;
    end while ((error || value[5] || value[3:0] !== 4'b0010) && polls < 40);
    monitoring = 1'b0;
    if (error) begin
      fail($sformatf("%s: %0d STATUS reads after the reset all end with PSLVERR or time out", name, polls));
      return;
    end
    if (value[5] || value[3:0] !== 4'b0010) begin
      fail($sformatf("%s: STATUS reads %08h after the reset", name, value));
      return;
    end

    // Open the link with an idle word, which the parser takes as the first after a reset, then send packets
    monitoring = 1'b1;
    first = delivered;
    chan = state < 0 ? 0 : state % NUM_CHAN;
    push_control(1'b0, 0, 4'b0000);
    for (int i = 0; i < PACKETS_PER_STATE; i++)
      push_packet(chan, 64 + 96 * i + (state & 15));
    for (int waited = 0; waited < 3000 && delivered - first < PACKETS_PER_STATE; waited++)
      @(posedge core_clk);
    monitoring = 1'b0;
    apb_read(RX_DROPS, value, error);
    $display("[%t] rx clock start: %s, STATUS read without error after %0d polls, %0d of %0d packets delivered, RX_DROPS %0d",
             $realtime, name, polls, delivered - first, PACKETS_PER_STATE, value[15:0]);
    if (delivered - first != PACKETS_PER_STATE)
      fail($sformatf("%s: %0d of %0d packets delivered", name, delivered - first, PACKETS_PER_STATE));
    if (error || value[15:0] != 0)
      fail($sformatf("%s: RX_DROPS reads %0d (error %b)", name, value[15:0], error));
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    errors = 0;
    probes = 0;
    monitoring = 1'b0;
    edges = 0;
    shortest_ps = 64'h7FFF_FFFF_FFFF_FFFF;
    tx_crc = 24'hFFFFFF;
    next_id = 1;
    delivered = 0;
    for (int c = 0; c < NUM_CHAN; c++)
      open_packet[c] = 1'b0;

    // Power up with the resets low and rx_clk_b held low for the whole run
    force rx_clk_b = 1'b0;
    idle_inputs(1'b0, 1'b0, 1'b1);
    start_case(-1, RESET_NS);
    if (probes != 1)
      fail($sformatf("%0d rx test mux instances found, expected one", probes));

    // Then each start state of the four interlock flops
    for (int state = 0; state < 16; state++)
      start_case(state, RESET_NS);

    // Then each state that holds source B enabled, with a reset of a few core cycles, which the clear must outlast
    for (int state = 1; state < 16; state += 2)
      start_case(state, SHORT_RESET_NS);

    $display("rx clock start: 16 start states and 8 short resets, %0d packets delivered whole, %0d rx clock edges checked, shortest pulse %0d ps, limit %0d ps",
             delivered, edges, shortest_ps, SHORTEST_PULSE_PS);
    if (errors == 0) begin
      $display("RX CLOCK START PASS");
    end else begin
      $display("RX CLOCK START FAIL (%0d errors)", errors);
      $error("rx clock start failed");
    end
    $finish;
  end

  initial begin
    #100us;
    fail("watchdog: the run did not finish");
    $display("RX CLOCK START FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
