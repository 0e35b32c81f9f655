// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic sync_meta;
  logic sync_out;

  // Sample the raw reset like any asynchronous input, because scan flops have no
  // asynchronous clear. An assertion takes effect after two rising edges.
  always_ff @(posedge clk) begin
    sync_meta <= ~rst_n;
    sync_out <= sync_meta;
  end

  assign reset = sync_out;

endmodule
