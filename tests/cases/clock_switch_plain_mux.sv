// Rx clock switch without interlock

module clock_switch_cell (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select_b,
  input  logic clear_b,
  output logic active_a,
  output logic active_b,
  output logic clk_out
);

  // Switch at once on the select, which can cut a pulse of either source short
  assign active_a = ~select_b;
  assign active_b = select_b;
  assign clk_out = select_b ? clk_b : clk_a;

endmodule
