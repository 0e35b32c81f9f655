// Block under test and its clocks

logic rx_clk_a;
logic rx_clk_b;
logic rx_rst_n;
logic rx_valid;
logic [511:0] rx_data;
logic [7:0] rx_ctrl;
logic [7:0] rx_err;
logic qm_valid;
logic qm_ready;
logic [511:0] qm_data;
logic [3:0] qm_chan;
logic qm_sop;
logic qm_eop;
logic [5:0] qm_bytes;
logic qm_err;
logic [15:0] cal_xon;
logic [0:0] cal_slot;
logic apb_clk;
logic apb_rst_n;
logic apb_psel;
logic apb_penable;
logic apb_pwrite;
logic [11:0] apb_paddr;
logic [31:0] apb_pwdata;
logic [3:0] apb_pstrb;
logic [31:0] apb_prdata;
logic apb_pready;
logic apb_pslverr;
logic apb_irq;
logic core_clk;
logic core_rst_n;
logic scan_clk;
logic scan_en;
logic scan_mode;
logic [15:0] scan_in;
logic [15:0] scan_out;

ilkrx dut (
  .rx_clk_a(rx_clk_a),
  .rx_clk_b(rx_clk_b),
  .rx_rst_n(rx_rst_n),
  .rx_valid(rx_valid),
  .rx_data(rx_data),
  .rx_ctrl(rx_ctrl),
  .rx_err(rx_err),
  .qm_valid(qm_valid),
  .qm_ready(qm_ready),
  .qm_data(qm_data),
  .qm_chan(qm_chan),
  .qm_sop(qm_sop),
  .qm_eop(qm_eop),
  .qm_bytes(qm_bytes),
  .qm_err(qm_err),
  .cal_xon(cal_xon),
  .cal_slot(cal_slot),
  .apb_clk(apb_clk),
  .apb_rst_n(apb_rst_n),
  .apb_psel(apb_psel),
  .apb_penable(apb_penable),
  .apb_pwrite(apb_pwrite),
  .apb_paddr(apb_paddr),
  .apb_pwdata(apb_pwdata),
  .apb_pstrb(apb_pstrb),
  .apb_prdata(apb_prdata),
  .apb_pready(apb_pready),
  .apb_pslverr(apb_pslverr),
  .apb_irq(apb_irq),
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .scan_clk(scan_clk),
  .scan_en(scan_en),
  .scan_mode(scan_mode),
  .scan_in(scan_in),
  .scan_out(scan_out)
);

initial begin
  core_clk = 1'b0;
  #0.211;
  forever #(0.67796 / 2.0) core_clk = ~core_clk;
end

initial begin
  rx_clk_a = 1'b0;
  #0.377;
  forever #(1.29937 / 2.0) rx_clk_a = ~rx_clk_a;
end

initial begin
  rx_clk_b = 1'b0;
  #1.029;
  forever #(2.68024 / 2.0) rx_clk_b = ~rx_clk_b;
end

initial begin
  apb_clk = 1'b0;
  #1.6;
  forever #2.5 apb_clk = ~apb_clk;
end

initial begin
  scan_clk = 1'b0;
  #0.9;
  forever #2.5 scan_clk = ~scan_clk;
end

// Drive every input to its idle level, with the given resets, test controls and qm_ready
task automatic idle_inputs(input logic resets_n, input logic test, input logic ready);
  rx_rst_n = resets_n;
  core_rst_n = resets_n;
  apb_rst_n = resets_n;
  rx_valid = 1'b0;
  rx_data = '0;
  rx_ctrl = '0;
  rx_err = '0;
  qm_ready = ready;
  apb_psel = 1'b0;
  apb_penable = 1'b0;
  apb_pwrite = 1'b0;
  apb_paddr = '0;
  apb_pwdata = '0;
  apb_pstrb = '0;
  scan_mode = test;
  scan_en = test;
  scan_in = '0;
endtask
