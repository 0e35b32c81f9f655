// Simulation model of fakeram7_256x32

module fakeram7_256x32 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [31:0]  wd_in,
  output reg [31:0]  rd_out
);

  reg [31:0] mem [0:255];

  // Replace the word on a write. Read data follows the rising edge, is unknown
  // after a write and holds while ce_in is low.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= {32{1'bx}};
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
