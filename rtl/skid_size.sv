// Skid from a round trip

module skid_size (
  input  logic        clk,
  input  logic [9:0]  rtt,
  input  logic        mode_b,
  output logic [10:0] skid
);

  logic [12:0] rtt_times_five;
  logic        mode_b_q;

  // Multiply by five
  always_ff @(posedge clk) begin
    rtt_times_five <= {1'b0, rtt, 2'b00} + {3'b000, rtt};
    mode_b_q <= mode_b;
  end

  // Divide by four or eight, rounding up
  always_ff @(posedge clk) begin
    if (mode_b_q) begin
      skid <= 11'((rtt_times_five + 13'd7) >> 3);
    end else begin
      skid <= 11'((rtt_times_five + 13'd3) >> 2);
    end
  end

endmodule
