// Two-flop synchronizer

module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic sync_meta;
  logic sync_out;

  // Sample the foreign level twice
  always_ff @(posedge clk) begin
    sync_meta <= d;
    sync_out <= sync_meta;
  end

  assign q = sync_out;

endmodule
