// APB target

module apb_slave (
  input  logic        clk,
  input  logic        reset,

  // APB completer
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // core state
  input  logic        core_in_reset_a,

  // access to the core registers
  output logic        reg_req,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_strb,
  output logic        reg_write,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_slverr,
  input  logic        reg_irq
);

  logic ack_sync;
  logic irq_sync;
  logic access_open;

  // Synchronize the acknowledge and the interrupt level
  sync_2ff u_ack_sync (
    .clk (clk),
    .d   (reg_ack),
    .q   (ack_sync)
  );

  sync_2ff u_irq_sync (
    .clk (clk),
    .d   (reg_irq),
    .q   (irq_sync)
  );

  // An access is open from its setup phase until the cycle that completes it
  assign access_open = apb_psel && !apb_pready;

  // Serve each access. A request is raised only after the previous acknowledge has
  // fallen, which also covers an acknowledge left over from before an APB reset.
  // A core reset during a request drops the request at once with PSLVERR, so that
  // it cannot be performed after the core leaves reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (apb_pready) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (reg_req) begin
      if (core_in_reset_a) begin
        reg_req <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (ack_sync) begin
        reg_req <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= reg_slverr;
        apb_prdata <= reg_rdata;
      end
    end else if (access_open && core_in_reset_a) begin
      apb_pready <= 1'b1;
      apb_pslverr <= 1'b1;
    end else if (access_open && !ack_sync) begin
      reg_req <= 1'b1;
    end
  end

  // Take the payload in the setup phase and hold it through the access
  always_ff @(posedge clk) begin
    if (apb_psel && !apb_penable) begin
      reg_addr <= apb_paddr;
      reg_wdata <= apb_pwdata;
      reg_strb <= apb_pstrb;
      reg_write <= apb_pwrite;
    end
  end

  // Drive the interrupt
  always_ff @(posedge clk) begin
    if (reset) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= irq_sync;
    end
  end

endmodule
